.. ===========================================================================
.. release-1.4.1.rst    Release 1.4.1 sign-off of both grades and the stage
.. ===========================================================================

Release 1.4.1 Sign-off
======================

1 Cause and Fix
---------------

Release 1.4 left the 125 MHz part at SIGNOFF OPEN on one cause. The
testbench's streaming run expected no underrun from a pattern at 4 bytes a
vector at every period, but the host link carries 3.55 bytes a pattern
cycle at 8.0 ns (8 words in 9 cycles of the 16 ns host clock, 1,024 pattern
words in every 1,027 link words), so the pattern underran after its first
bank (2,046 of 9,213 vectors) on any RTL of the block. The run tested a case
that Purus-PSEQ Specification, section 13.4, says must underrun, and
expected the opposite.

The run now takes the link's rate from the bench's own pattern period and
expects an underrun from every pattern above it. Where 4 bytes a vector is
above the rate, it adds a pattern at the largest whole rate below, which is
3 bytes a vector at 8.0 ns. That pattern pairs a 5-byte toggle vector with a
repeat of two, so every vector differs from the one before and the
streaming check counts each of them. Banks that the host armed after an
underrun are disarmed before the next pattern, since at 8.0 ns the 8-byte
pattern otherwise started on bank 1 left armed by the 4-byte pattern's
underrun. At 10.0 ns the run issues the same commands, patterns and random
draws as release 1.4's.

The layout, RTL and constraints are unchanged. The metal-only stage gained
a sign-off configuration with the 125 MHz limits (``signoff/pseq_eco_125.toml``),
which ``make eco_checks`` runs after the 100 MHz one, each in its own
folder.

2 Bench Change
--------------

``git diff ca8c63c -- tb/`` (release 1.4 against this release) holds only
the streaming run:

::

   diff --git a/tb/pseq_tb.sv b/tb/pseq_tb.sv
   index d3b55a1..c6024fe 100644
   --- a/tb/pseq_tb.sv
   +++ b/tb/pseq_tb.sv
   @@ -1827,6 +1827,42 @@ module pseq_tb;
        // Run: stream
        // ==========================================================================

   +    // The link carries 8 words in 9 host cycles, and a bank of 1,024 words
   +    // costs 1,025 request words and 2 ARM words.
   +    localparam int LINK_WORDS       = 8;
   +    localparam int LINK_HOST_CYCLES = 9;
   +    localparam int BANK_WORDS       = 1024;
   +    localparam int BANK_LINK_WORDS  = 1027;
   +
   +    // Pattern bytes that the link delivers in one pattern cycle
   +    function automatic real link_bytes_per_cycle();
   +      real link_bytes_per_ns = 8.0 * LINK_WORDS / (LINK_HOST_CYCLES * HOST_PERIOD_NS);
   +      return link_bytes_per_ns * pat_period_ns * BANK_WORDS / BANK_LINK_WORDS;
   +    endfunction
   +
   +    // Pairs of a toggle vector and a repeat of it, each pair at exactly the
   +    // given bytes a vector. The repeat toggles the same pins again every
   +    // cycle, so every vector differs from the one before and the
   +    // distinct-vector check sees each of them.
   +    function automatic void add_rate_pattern(input pseq_pattern pattern, input int rate);
   +      int length = 0;
   +      int count  = 0;
   +      for (int n = 1; n <= 8 && count == 0; n++) begin
   +        if (rate * (n + 1) - 4 >= 4 && rate * (n + 1) - 4 <= 11) begin
   +          count  = n;
   +          length = rate * (n + 1) - 4;
   +        end
   +      end
   +      if (count == 0) begin
   +        fail($sformatf("no vector and repeat pair makes %0d bytes a vector", rate));
   +        return;
   +      end
   +      while (pattern.num_words() < 4 * 1024 + 512) begin
   +        add_vector_of_length(pattern, length, 100);
   +        pattern.add_repeat(count);
   +      end
   +    endfunction
   +
        // The host keeps loading the next 1,024-word part of a pattern into the
        // bank that the player released last.
        task automatic stream_pattern(input pseq_pattern pattern, input string what, input bit expect_underrun);
   @@ -1837,11 +1873,14 @@ module pseq_tb;
          logic [63:0]  status;
          int           parts;
          int           next_part = 1;
   +      real          average;
   +      string        outcome;

          pattern_words(pattern, words);
          pattern_bytes(pattern, bytes);
          parts = (words.size() + 1023) / 1024;
          decode_vectors(bytes, pe_vector, 1000000, expected);
   +      average = real'(pattern.num_bytes()) / expected.size();

          part = words[0:1023];
          write_vector_memory(0, part);
   @@ -1870,6 +1909,7 @@ module pseq_tb;
          if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_UNDERRUN] !== expect_underrun
              || status[STATUS_ENDED] !== !expect_underrun || status[STATUS_FORMAT] !== 1'b0)
            fail($sformatf("%s: STATUS %h", what, status));
   +      outcome = status[STATUS_UNDERRUN] ? "underrun" : status[STATUS_ENDED] ? "end" : "neither underrun nor end";
          read_register(REG_VECTORS, status);
          check_equal({what, ": VECTORS"}, status, 64'(observed.size()));
          if (!expect_underrun && observed.size() != expected.size())
   @@ -1882,29 +1922,47 @@ module pseq_tb;
              break;
            end
          end
   -      $display("%s: %0d words, %0d of %0d vectors", what, words.size(), observed.size(), expected.size());
   +      $display("%s: %0d words, %.3f bytes a vector, link %.3f bytes a cycle, %0d of %0d vectors, %s",
   +               what, words.size(), average, link_bytes_per_cycle(), observed.size(), expected.size(), outcome);
          forget_pattern_state();
   +
   +      // Banks that the host armed after an underrun would play in the next
   +      // pattern, so they are disarmed.
   +      if (expect_underrun) write_register(REG_DISARM, 64'hF);
        endtask

        task automatic run_stream();
          pseq_pattern pattern;
   +      real         capacity = link_bytes_per_cycle();
   +      int          within_bytes;
   +      bit          within_forced;

          load_random_dictionaries();

   -      // 4 bytes a vector, within the link rate
   +      // 4 bytes a vector, within the link rate at 10.0 ns and above it at 8.0 ns
          pattern = new();
          pattern.add_toggle_all();
          while (pattern.num_words() < 4 * 1024 + 512) add_vector_of_length(pattern, 4, 100);
          pattern.add_end();
   -      stream_pattern(pattern, "stream at 4 bytes a vector", 1'b0);
   +      stream_pattern(pattern, "stream at 4 bytes a vector", 4.0 > capacity);

          // 8 bytes a vector, above it
          pattern = new();
          pattern.add_toggle_all();
          while (pattern.num_words() < 4 * 1024 + 512) add_vector_of_length(pattern, 8, 100);
          pattern.add_end();
   -      stream_pattern(pattern, "stream at 8 bytes a vector", 1'b1);
   -      write_register(REG_DISARM, 64'hF);
   +      stream_pattern(pattern, "stream at 8 bytes a vector", 8.0 > capacity);
   +
   +      // Largest whole rate below the link's, where 4 bytes a vector is above
   +      // it. +stream_within_bytes forces the rate, to see the check fail.
   +      within_forced = $value$plusargs("stream_within_bytes=%d", within_bytes);
   +      if (within_forced || 4.0 > capacity) begin
   +        if (!within_forced) within_bytes = int'($ceil(capacity)) - 1;
   +        pattern = new();
   +        add_rate_pattern(pattern, within_bytes);
   +        pattern.add_end();
   +        stream_pattern(pattern, $sformatf("stream within the link rate at %0d bytes a vector", within_bytes), 1'b0);
   +      end
        endtask

        // ==========================================================================

3 Streaming Run
---------------

The patterns of the streaming run at each period are given in the following
table (record-1.4.1, bench of both sign-off runs).

========== ================= ========== ======================= ==========
Period     Pattern           Link rate  Vectors seen / pattern  Stop
========== ================= ========== ======================= ==========
10.0 ns    4.001 bytes       4.431      9,213 / 9,213           end
10.0 ns    8.001 bytes       4.431      1,023 / 4,607           underrun
8.0 ns     4.001 bytes       3.545      2,046 / 9,213           underrun
8.0 ns     8.001 bytes       3.545      1,023 / 4,607           underrun
8.0 ns     3.000 bytes       3.545      12,288 / 12,288         end
========== ================= ========== ======================= ==========

Both bad inputs failed as they must:

- ``make stream_forced_rate`` runs the streaming run at 8.0 ns with the
  within-rate pattern forced to 4 bytes a vector. The run failed with
  ``ERROR stream within the link rate at 4 bytes a vector: STATUS
  0000000000000420`` and 2,048 of 9,216 vectors, and the target passed. It
  fails itself at 3 bytes a vector and at 10.0 ns, where the run passes.
- The fault ``underrun_never_set`` (``tests/faults/underrun_never_set.sh``)
  stops the record fetch from setting the underrun bit. The sign-off's
  ``faults`` check saw the streaming run fail on it in both parts
  (``STATUS 0000000000000020`` for the 4-byte pattern at 8.0 ns and the
  8-byte pattern at 10.0 ns), and only that run.

4 Runs
------

record-1.4.1 ran ``make signoff SIGNOFF_ARGS=--record
ECO_SIGNOFF_ARGS=--record`` in the working checkout at 8ee3c89. The
layout was rebuilt from synthesis, and its final DEF, chain definition and
spare list are identical to release-1.4's. All 25 own steps of ``make
signoff`` passed, and the stage's checks took 10 steps, the 125 MHz
sign-off of the changed layout 1,779 s of them on 4 cores. Its verdict
lines are these (the BIST runs check only power and drop, and their lists
of checks not run are cut here):

::

   SIGNOFF PASS pseq: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS pseq_125: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PARTIAL pseq_bist (not signed off): 2 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL pseq_125_bist (not signed off): 2 passed; not run: lock, design, bench, ...
   SIGNOFF PASS pseq_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pseq_eco_125: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_checks: all steps passed
   signoff: all steps passed

``runs/signoff.csv`` kept every row of the two parts, whose figures did not
move, and gained the row of ``pseq_eco_125``.

release-1.4.1 ran ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of d910c22 with an empty build folder, from a folder where the lock
check applies, in 66 minutes on 15 cores. It rebuilt the layout from
synthesis, and its final DEF, chain definition and spare list are identical
to release-1.4's and record-1.4.1's. Its verdict lines are these (the BIST runs check only power
and drop, and their lists of checks not run are cut here):

::

   SIGNOFF PASS pseq: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS pseq_125: 32 passed; not applicable: frozen, levels
   SIGNOFF PARTIAL pseq_bist (not signed off): 2 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL pseq_125_bist (not signed off): 2 passed; not run: lock, design, bench, ...
   SIGNOFF PASS pseq_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pseq_eco_125: 31 passed; not applicable: rebuilt, levels, faults
   eco_checks: all steps passed
   signoff: all steps passed

Both parts sign off with the release bars, the record check among their 32
passed checks. All 25 own steps of ``make signoff`` passed, the stage's 10
steps among them. The stage's two sign-off runs take no release option
(``ECO_SIGNOFF_ARGS`` is empty, as in release 1.4) and passed with their
record checks; the 125 MHz one took 1,615 s on 4 cores after the other
steps had ended. ``make eco_paths`` printed the same table as in
record-1.4.1.

CI (``.ci/run`` with an empty HOME) on a clean clone of d910c22, run beside
the stage's sign-off of the release run: 14 passed, 0 failed, about 20
minutes. The new steps are coverage and mutants at 125 MHz in
``function-125`` and ``stream-forced-rate``.

5 Against Release 1.4
---------------------

What moved against release 1.4 is given in the following table (record-1.4
and record-1.4.1; every timing, layout, power and logic figure of the two
parts is unchanged).

=============================== ======================= =======================
Figure                          Release 1.4             Release 1.4.1
=============================== ======================= =======================
bench, 100 MHz                  16 of 16                16 of 16
bench, 125 MHz                  15 of 16 (stream        16 of 16
                                listed)
gate simulation, 125 MHz        20 of 22 (stream        22 of 22
                                listed)
coverage, 125 MHz               not judged (listed)     lines 99.62%, branches
                                                        98.99%
mutants, 100 MHz                30 of 30, 19 of 20      30 of 30, 19 of 20
mutants, 125 MHz                not judged (listed)     30 of 30, 19 of 20
mutant surviving                captured_valid never    the same, at both
                                reset                   grades
faults                          sram_hold_removed       and underrun_never_set
                                                        in both parts
125 MHz part verdict            OPEN (record), FAIL     PASS (record and
                                (release)               release)
stage sign-off, 100 MHz         PASS                    PASS
stage sign-off, 125 MHz         not run                 PASS
stage endpoints, setup, slow    7.249 at 100 MHz        7.249 / 7.249
stage reset recovery, capture   6.890 at 100 MHz        6.890 / 4.890
stage endpoints, hold, fast     0.194 at 100 MHz        0.194 / 0.194
=============================== ======================= =======================

Slack is in ns, 100 MHz then 125 MHz, from ``make eco_paths``. The changed
paths run in ``host_clk``, whose period is 16 ns at both grades, so only the
spare flop's reset recovery in capture, timed against the pattern clock's
budget, moves with the grade.
