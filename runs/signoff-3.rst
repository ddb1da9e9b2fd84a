Sign-off of the route-4 layouts
===============================

Run ``signoff-3``: ``signoff run --record`` on the layouts of ``route-4`` (commit c7b7c52; configuration of d20879a, with the partitions as loads of 37.72 mW at the top), the partition first and then the top, 8 threads each. Every check ran in both modes at the slow, typical and fast corners, and the power and drop come from the bench's peak run. The figures were written to ``runs/signoff.csv``, so ``record`` was not compared in this run.

::

  SIGNOFF PASS sfe_port: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS hekat_sfe: 30 passed; not applicable: frozen, rebuilt, faults, record

  sfe_port   slack setup/func/slow_1p08V_125C 0.11448 ns (at least 0), u_rxbuf/order_read[1]$_DFFE_PN0P_/Q
                   to u_rxbuf/read_last_keep[1]$_DFFE_PN0P_/D
  sfe_port   slack hold/func/fast_1p32V_m40C 0.09792 ns (at least 0), u_retry/g_table[18].entry[1]$_DFF_PN0_/Q
                   to u_retry/g_table[19].entry[0]$_DFF_PN0_/SCD
  sfe_port   ir    drop/VDD 0.037917 % (at most 0.15), 0.455 mV at clkbuf_leaf_13_clock_tap_north15415 (765.84, 1443.45)
  sfe_port   ir    drop/VSS 0.038167 % (at most 0.15), 0.458 mV at clkbuf_leaf_0_u_rxbuf__0165_ (566.16, 1070.13)
  hekat_sfe  slack setup/func/slow_1p08V_125C 0.18014 ns (at least 0), u_axis_in/gen_port[2].u_feed.read_ptr[1]$_DFFE_PN0P_/Q
                   to u_axis_in/gen_port[2].u_feed.txq_data[2]$_DFF_PN0_/D
  hekat_sfe  slack hold/func/fast_1p32V_m40C 0.053219 ns (at least 0), u_axis_out/gen_port[3].u_collect.gen_entry[3].low_value[16]$_DFF_PN0_/Q
                   to u_bcast/gen_tx[3].u_tx_queue.spare[51]$_DFF_PN0_/SCD
  hekat_sfe  ir    drop/VDD 0.25642 % (at most 1.45), 3.08 mV at load_slew199416 (22.05, 2305.63)
  hekat_sfe  ir    drop/VSS 0.29158 % (at most 1.45), 3.5 mV at load_slew199434 (31.165, 2271.99)

.. list-table::
   :header-rows: 1

   * - figure
     - ``sfe_port``
     - ``hekat_sfe``
   * - setup, func, slow corner
     - +0.114 ns
     - +0.180 ns
   * - setup, shift, slow corner
     - +27.013 ns
     - +1.924 ns
   * - hold, fast corner (both modes)
     - +0.098 ns
     - +0.053 ns
   * - power on the peak run, typical corner
     - 37.72 mW (SRAMs 9.26 mW, clock 10.63 mW)
     - 209.12 mW (partitions 150.88 mW, own logic 58.24 mW)
   * - static drop, VDD / VSS
     - 0.038% / 0.038%
     - 0.256% / 0.292%
   * - clock latency, slow corner; skew at the ports
     - 2.168 ns; 0.198 ns
     - 3.579 ns; 0.175 ns
   * - coverage, lines / branches
     - 100% / 99.5%
     - 100% / 99.7%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - DRC, LVS
     - 0 markers of 862 rules; 73,813 instances compared
     - 0 markers of 590 rules; 133,659 instances compared
   * - bench figures
     - tx 15,849 Mb/s, rx 16,000 Mb/s, NACK to replay 6 cycles; peak run tx 15,840 Mb/s, 47% replayed
     - the same

Both levels together draw 209.1 mW on the peak run. Their drops add to 0.294% (VDD) and 0.330% (VSS) against 1.6% at peak, and to 0.368% and 0.412% at 1.25 times peak against 2%. ``make check-current-density`` on this run's segment currents gives at most 26.4% of the technology LEF's DC limit at peak (the top's VSS Metal1) and 33.0% at 1.25 times peak, against 56% and 70%.

The top's run leaves out the kit's extra DRC rules, as the configuration does for a level of over 10,000 cells; the partition's run includes them. The partition's two mutant survivors (15 and 23) change no output, as the test plan shows.
