#!/usr/bin/env bash
# ============================================================================
# install_packages.sh    System packages and programs the build calls
# ============================================================================
# Usage: scripts/install_packages.sh          install what is missing, then check
#        scripts/install_packages.sh --check  check only, and name what is missing
set -uo pipefail
cd "$(dirname "$0")/.."

check_only=0
[ "${1:-}" = "--check" ] && check_only=1

# ----------------------------------------------------------------------------
# Debian packages, by the program that needs each
# ----------------------------------------------------------------------------

# The decap report reads the oxide thicknesses out of the kit's process
# specification with pdftotext. The stock flow times each stage with
# /usr/bin/time. The fault cases are applied with patch, the formal proof
# takes its reference source from git, and make model needs rumur.
debian_programs=(
  "pdftotext:poppler-utils"
  "/usr/bin/time:time"
  "patch:patch"
  "git:git"
  "make:make"
  "tclsh:tcl"
  "z3:z3"
  "rumur:rumur"
  "gcc:gcc"
  "awk:mawk"
  "sha256sum:coreutils"
  "cmp:diffutils"
)

missing_packages=()
for entry in "${debian_programs[@]}"; do
  program=${entry%%:*}
  package=${entry##*:}
  command -v "$program" >/dev/null 2>&1 || missing_packages+=("$package")
done

if [ ${#missing_packages[@]} -gt 0 ] && [ $check_only -eq 0 ]; then
  if [ "$(id -u)" -ne 0 ]; then
    echo "install_packages: not root, so nothing was installed: apt-get install ${missing_packages[*]}"
    exit 1
  fi
  echo "install_packages: installing ${missing_packages[*]}"
  export DEBIAN_FRONTEND=noninteractive
  apt-get update -q || { echo "install_packages: apt-get update failed"; exit 1; }
  apt-get install -y -q --no-install-recommends "${missing_packages[@]}" || \
    { echo "install_packages: apt-get install failed: ${missing_packages[*]}"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Check every program, Debian's and the installed tools
# ----------------------------------------------------------------------------

status=0
for entry in "${debian_programs[@]}"; do
  program=${entry%%:*}
  package=${entry##*:}
  if ! command -v "$program" >/dev/null 2>&1; then
    echo "install_packages: $program missing, from Debian package $package"
    status=1
  fi
done

# Installed outside the package manager, as the README says
tool_programs=(
  "signoff:the sign-off command"
  "openroad:OpenROAD"
  "sta:OpenSTA, with OpenROAD"
  "klayout:KLayout"
  "yosys:Yosys"
  "sby:SymbiYosys"
  "yices-smt2:Yices"
  "verilator:Verilator"
  "ngspice:ngspice"
  "python3:Python 3.11 or newer"
)
for entry in "${tool_programs[@]}"; do
  program=${entry%%:*}
  source=${entry#*:}
  if ! command -v "$program" >/dev/null 2>&1; then
    echo "install_packages: $program missing ($source)"
    status=1
  fi
done

python=${PYTHON_EXE:-python3}
python3 -c 'import sys, numpy, tomllib' 2>/dev/null || \
  { echo "install_packages: python3 lacks numpy or is older than 3.11"; status=1; }
"$python" -c 'import numpy, klayout.db' 2>/dev/null || \
  { echo "install_packages: $python lacks numpy or the klayout module (set PYTHON_EXE)"; status=1; }

for folder in "${FLOW_HOME:-/opt/orfs/flow}" "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2"; do
  [ -d "$folder" ] || { echo "install_packages: $folder missing (FLOW_HOME, PDK_ROOT)"; status=1; }
done

# The project's own four tools are named in tools/ only.
make --no-print-directory tools_present || status=1

if [ $status -ne 0 ]; then
  echo "install_packages: FAIL, the build cannot run here"
  exit 1
fi
echo "install_packages: every program and package the build calls is present"
