.. ===========================================================================
.. worst-paths-1.4.rst    Worst setup path of each speed grade, release 1.4
.. ===========================================================================

Worst Setup Paths, Release 1.4
==============================

The worst setup path of each grade, copied from the sign-off run's
``timing/capture/slow_1p08V_125C/setup.rpt`` of record-1.4 (``make signoff
SIGNOFF_ARGS=--record``). At both grades it runs from ``scan_en`` through
the SRAM hold of Purus-PSEQ Specification, section 8.4, to a bank's BIST
enable in the capture mode, which the macro clock's lead shortens (section
13.3). In the functional mode the worst path at 8.0 ns is the bank read
into ``bank_capture`` (+0.277 ns).

125 MHz grade, 8.0 ns
---------------------

::

   Startpoint: scan_en (input port clocked by pat_clk)
   Endpoint: u_vector_memory.g_bank[0].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by pat_clk)
   Path Group: pat_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pat_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   36.6570    0.1290    0.0922    0.0922 ^ pat_clk (in)
        1  133.3979    0.0625    0.1700    0.2622 ^ clock_trunk_pat_clk_0/X (sg13g2_buf_16)
        4  376.2570    0.1598    0.2827    0.5448 ^ clock_trunk_pat_clk_1/X (sg13g2_buf_16)
        7  368.1346    0.1684    0.3134    0.8583 ^ clock_tree_pat_clk_5_429/X (sg13g2_buf_16)
        1   18.1435    0.1326    0.3781    1.2364 ^ u_record_fetch.g_fifo_entry[7].u_entry_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2  141.6340    0.0774    0.1874    1.4238 ^ clock_tree_pat_clk_gate1_driver/X (sg13g2_buf_16)
        5  128.9778    0.0707    0.1852    1.6090 ^ clock_tree_pat_clk_gate1_2_11/X (sg13g2_buf_16)
        7   54.3786    0.1068    0.2294    1.8384 ^ clock_tree_pat_clk_gate1_1_3/X (sg13g2_buf_4)
                       0.1068    0.0022    1.8406 ^ u_record_fetch.g_fifo_entry[7].entry_word[41]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 3.2000    5.0406 ^ input external delay
        1   14.0432    0.0598    0.0353    5.0759 ^ scan_en (in)
        1   33.7856    0.0574    0.0715    5.1474 v rebuffer13433/Y (sg13g2_inv_4)
        1   61.6891    0.0638    0.0733    5.2207 ^ rebuffer17608/Y (sg13g2_inv_8)
        2   27.2973    0.0331    0.0631    5.2838 v rebuffer12574/Y (sg13g2_inv_8)
        1   70.8346    0.1223    0.1092    5.3930 ^ rebuffer12883/Y (sg13g2_inv_4)
        1   25.9274    0.1076    0.2730    5.6659 ^ _26042_/X (sg13g2_and2_2)
        5   65.8574    0.1108    0.1345    5.8004 v _26043_/Y (sg13g2_inv_4)
        3  121.9631    0.1233    0.1303    5.9307 ^ rebuffer8384/Y (sg13g2_inv_8)
        7   44.6174    0.0852    0.1171    6.0478 v rebuffer5117/Y (sg13g2_inv_4)
        3   26.5794    0.1465    0.2377    6.2855 v _26110_/X (sg13g2_and2_1)
        1   76.6746    0.4823    0.4488    6.7342 ^ rebuffer9822/Y (sg13g2_inv_1)
        1  136.7898    0.4414    0.5811    7.3154 ^ rebuffer18492/X (sg13g2_buf_2)
        2   40.0009    0.2260    0.3416    7.6569 v rebuffer9826/Y (sg13g2_inv_2)
        1   25.1832    0.1402    0.2782    7.9352 v load_slew17058/X (sg13g2_buf_1)
        1   74.4516    0.2033    0.3117    8.2469 v load_slew17059/X (sg13g2_buf_2)
                       0.2733    0.0158    8.2627 v u_vector_memory.g_bank[0].u_sram.u_macro/A_BIST_MEN (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                           8.2627   data arrival time

                                 8.0000    8.0000   clock pat_clk (rise edge)
                                 0.0000    8.0000   clock source latency
        2   36.6570    0.1290    0.0835    8.0835 ^ pat_clk (in)
        1   84.3391    0.0540    0.1529    8.2363 ^ clock_trunk_macros_0/X (sg13g2_buf_16)
        1   89.6954    0.0526    0.1398    8.3761 ^ clock_trunk_macros_1/X (sg13g2_buf_16)
        5  638.4055    0.2060    0.2194    8.5955 ^ clock_trunk_macros_2/X (sg13g2_buf_16)
        8  333.7087    0.1534    0.3089    8.9044 ^ clock_tree_macros_1_1/X (sg13g2_buf_16)
                       0.3556    0.1065    9.0109 ^ u_vector_memory.g_bank[0].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                -0.2400    8.7709   clock uncertainty
                                 0.0000    8.7709   clock reconvergence pessimism
                                -0.3633    8.4076   library setup time
                                           8.4076   data required time
   -------------------------------------------------------------------------------------
                                           8.4076   data required time
                                          -8.2627   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1449   slack (MET)

100 MHz part, 10.0 ns
---------------------

::

   Startpoint: scan_en (input port clocked by pat_clk)
   Endpoint: u_vector_memory.g_bank[0].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by pat_clk)
   Path Group: pat_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pat_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   36.6570    0.1290    0.0922    0.0922 ^ pat_clk (in)
        1  133.3979    0.0625    0.1700    0.2622 ^ clock_trunk_pat_clk_0/X (sg13g2_buf_16)
        4  376.2570    0.1598    0.2827    0.5448 ^ clock_trunk_pat_clk_1/X (sg13g2_buf_16)
        7  368.1346    0.1684    0.3134    0.8583 ^ clock_tree_pat_clk_5_429/X (sg13g2_buf_16)
        1   18.1435    0.1326    0.3781    1.2364 ^ u_record_fetch.g_fifo_entry[7].u_entry_gate.u_cell/GCLK (sg13g2_slgcp_1)
        2  141.6340    0.0774    0.1874    1.4238 ^ clock_tree_pat_clk_gate1_driver/X (sg13g2_buf_16)
        5  128.9778    0.0707    0.1852    1.6090 ^ clock_tree_pat_clk_gate1_2_11/X (sg13g2_buf_16)
        7   54.3786    0.1068    0.2294    1.8384 ^ clock_tree_pat_clk_gate1_1_3/X (sg13g2_buf_4)
                       0.1068    0.0022    1.8406 ^ u_record_fetch.g_fifo_entry[7].entry_word[41]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 4.0000    5.8406 ^ input external delay
        1   14.0432    0.0598    0.0353    5.8759 ^ scan_en (in)
        1   33.7856    0.0574    0.0715    5.9474 v rebuffer13433/Y (sg13g2_inv_4)
        1   61.6891    0.0638    0.0733    6.0207 ^ rebuffer17608/Y (sg13g2_inv_8)
        2   27.2973    0.0331    0.0631    6.0838 v rebuffer12574/Y (sg13g2_inv_8)
        1   70.8346    0.1223    0.1092    6.1930 ^ rebuffer12883/Y (sg13g2_inv_4)
        1   25.9274    0.1076    0.2730    6.4659 ^ _26042_/X (sg13g2_and2_2)
        5   65.8574    0.1108    0.1345    6.6004 v _26043_/Y (sg13g2_inv_4)
        3  121.9631    0.1233    0.1303    6.7307 ^ rebuffer8384/Y (sg13g2_inv_8)
        7   44.6174    0.0852    0.1171    6.8478 v rebuffer5117/Y (sg13g2_inv_4)
        3   26.5794    0.1465    0.2377    7.0855 v _26110_/X (sg13g2_and2_1)
        1   76.6746    0.4823    0.4488    7.5342 ^ rebuffer9822/Y (sg13g2_inv_1)
        1  136.7898    0.4414    0.5811    8.1154 ^ rebuffer18492/X (sg13g2_buf_2)
        2   40.0009    0.2260    0.3416    8.4569 v rebuffer9826/Y (sg13g2_inv_2)
        1   25.1832    0.1402    0.2782    8.7352 v load_slew17058/X (sg13g2_buf_1)
        1   74.4516    0.2033    0.3117    9.0469 v load_slew17059/X (sg13g2_buf_2)
                       0.2733    0.0158    9.0627 v u_vector_memory.g_bank[0].u_sram.u_macro/A_BIST_MEN (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                           9.0627   data arrival time

                                10.0000   10.0000   clock pat_clk (rise edge)
                                 0.0000   10.0000   clock source latency
        2   36.6570    0.1290    0.0835   10.0835 ^ pat_clk (in)
        1   84.3391    0.0540    0.1529   10.2363 ^ clock_trunk_macros_0/X (sg13g2_buf_16)
        1   89.6954    0.0526    0.1398   10.3761 ^ clock_trunk_macros_1/X (sg13g2_buf_16)
        5  638.4055    0.2060    0.2194   10.5955 ^ clock_trunk_macros_2/X (sg13g2_buf_16)
        8  333.7087    0.1534    0.3089   10.9044 ^ clock_tree_macros_1_1/X (sg13g2_buf_16)
                       0.3556    0.1065   11.0109 ^ u_vector_memory.g_bank[0].u_sram.u_macro/A_BIST_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                                -0.3000   10.7109   clock uncertainty
                                 0.0000   10.7109   clock reconvergence pessimism
                                -0.3633   10.3476   library setup time
                                          10.3476   data required time
   -------------------------------------------------------------------------------------
                                          10.3476   data required time
                                          -9.0627   data arrival time
   -------------------------------------------------------------------------------------
                                           1.2849   slack (MET)

