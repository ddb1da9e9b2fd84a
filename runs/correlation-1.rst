Flow against sign-off on the route-4 layouts
============================================

Run ``correlation-1`` compares the flow's final timing of the ``route-4`` layouts with sign-off's run ``signoff-3`` on the same layouts, for the ten worst endpoints of sign-off at setup (slow corner) and at hold (fast corner), functional mode. The tables are written by ``scripts/correlation.py`` from the flow's ``build/<level>/route/reports/endpoints_{slow,fast}.tsv`` and sign-off's ``timing/func/<corner>/sta.tsv``::

  python3 scripts/correlation.py --level sfe_port --reports build/sfe_port/route/reports --signoff build/signoff/sfe_port

Both tools now read the same standard-cell Liberty (the flow platform's revision 0.1.3), the same SRAM Liberty, the same constraints and derates, and scale the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast corner. On the ``route-3`` partition, before the flow took that Liberty, its setup was about 0.25 ns more pessimistic than sign-off's (record ``signoff-2``).

Hold agrees within 5 ps at both levels. Setup does not reach the aim of 20 ps: the flow is 39 to 143 ps more pessimistic than sign-off on the worst paths, and agrees within 6 ps only at the partitions' ``rst_n`` pins. On the partition's worst path (``order_read[1]`` to ``read_last_keep[1]``) the flow's data arrival is 67 ps later and its required time 4 ps earlier, and the clock arrivals and the reconvergence credit (0.051 ns) agree. The difference is in the wires. The flow's extraction of its own database gives 468.4 pF of wire capacitance in the partition before the corner scale, where sign-off's extraction of the DEF that it imports gives 456.3 pF, 2.7% less, and the difference is spread evenly over the nets. Sign-off's own extraction script, run on the flow's database, gives the flow's 468.4 pF again, so the rules and settings agree and the two databases differ. What differs between them was not found. The flow therefore errs on the safe side at setup, by about 1% of a long data path.

sfe_port, setup at the slow corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_rxbuf/read_last_keep[1]$_DFFE_PN0P_/D``
     - 0.114
     - 0.043
     - -0.071
   * - ``u_sched/space_ok[4]$_DFF_PN0_/D``
     - 0.157
     - 0.066
     - -0.091
   * - ``u_rxbuf/read_last_keep[5]$_DFFE_PN0P_/D``
     - 0.172
     - 0.102
     - -0.070
   * - ``u_sched/space_ok[11]$_DFF_PN0_/D``
     - 0.182
     - 0.098
     - -0.084
   * - ``u_sched/space_ok[9]$_DFF_PN0_/D``
     - 0.196
     - 0.114
     - -0.082
   * - ``u_rxbuf/read_last_keep[3]$_DFFE_PN0P_/D``
     - 0.197
     - 0.142
     - -0.055
   * - ``u_sched/space_ok[0]$_DFF_PN0_/D``
     - 0.205
     - 0.115
     - -0.090
   * - ``u_rxbuf/read_last_keep[7]$_DFFE_PN0P_/D``
     - 0.224
     - 0.152
     - -0.072
   * - ``u_sched/space_ok[1]$_DFF_PN0_/D``
     - 0.262
     - 0.175
     - -0.086
   * - ``u_sched/space_ok[2]$_DFF_PN0_/D``
     - 0.265
     - 0.178
     - -0.087

sfe_port, hold at the fast corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_retry/g_table[19].entry[0]$_DFF_PN0_/SCD``
     - 0.098
     - 0.098
     - -0.000
   * - ``u_rxbuf/order[107]$_DFFE_PN0P_/SCD``
     - 0.102
     - 0.102
     - +0.000
   * - ``u_retry/g_table[19].entry[6]$_DFF_PN0_/SCD``
     - 0.103
     - 0.104
     - +0.000
   * - ``u_tx/fifo[178]$_DFFE_PN0P_/SCD``
     - 0.105
     - 0.106
     - +0.001
   * - ``u_tx/fifo[202]$_DFFE_PN0P_/SCD``
     - 0.106
     - 0.107
     - +0.001
   * - ``u_rxbuf/a_eop$_DFFE_PN0P_/SCD``
     - 0.107
     - 0.111
     - +0.004
   * - ``u_regs/g_vc_cfg[3].reservation[6]$_DFF_PN0_/SCD``
     - 0.108
     - 0.109
     - +0.001
   * - ``u_retry/g_flag[26].row[0]$_DFFE_PN0P_/SCD``
     - 0.108
     - 0.108
     - -0.000
   * - ``u_retry/g_flag[23].row[5]$_DFFE_PN0P_/SCD``
     - 0.109
     - 0.108
     - -0.001
   * - ``u_rxbuf/order[11]$_DFFE_PN0P_/SCD``
     - 0.109
     - 0.109
     - +0.000

Largest difference: 0.091 ns, against 0.020 ns.

hekat_sfe, setup at the slow corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_axis_in/gen_port[2].u_feed.txq_data[2]$_DFF_PN0_/D``
     - 0.180
     - 0.108
     - -0.072
   * - ``u_axis_in/gen_port[2].u_feed.txq_data[5]$_DFF_PN0_/D``
     - 0.361
     - 0.218
     - -0.143
   * - ``u_port3/rst_n``
     - 0.396
     - 0.402
     - +0.006
   * - ``u_axis_out/out_fields[127]$_DFF_PN0_/D``
     - 0.430
     - 0.365
     - -0.065
   * - ``u_axis_out/out_fields[122]$_DFF_PN0_/D``
     - 0.448
     - 0.406
     - -0.042
   * - ``u_axis_in/s_axis_room[23]$_DFF_PN0_/D``
     - 0.526
     - 0.486
     - -0.040
   * - ``u_axis_in/s_axis_room[22]$_DFF_PN0_/D``
     - 0.547
     - 0.506
     - -0.041
   * - ``u_axis_in/gen_port[2].u_feed.txq_data[9]$_DFF_PN0_/D``
     - 0.559
     - 0.462
     - -0.097
   * - ``u_axis_in/s_axis_room[30]$_DFF_PN0_/D``
     - 0.560
     - 0.521
     - -0.039
   * - ``u_axis_in/s_axis_room[31]$_DFF_PN0_/D``
     - 0.563
     - 0.524
     - -0.039

hekat_sfe, hold at the fast corner (func mode)

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ns)
     - flow (ns)
     - flow - sign-off (ns)
   * - ``u_bcast/gen_tx[3].u_tx_queue.spare[51]$_DFF_PN0_/SCD``
     - 0.053
     - 0.058
     - +0.004
   * - ``u_axis_in/skid_fields[139]$_DFF_PN0_/D``
     - 0.053
     - 0.050
     - -0.003
   * - ``u_axis_out/gen_port[1].u_collect.gen_entry[2].high_value[27]$_DFF_PN0_/SCD``
     - 0.053
     - 0.054
     - +0.001
   * - ``u_axis_in/beat_fields[72]$_DFF_PN0_/D``
     - 0.054
     - 0.050
     - -0.004
   * - ``u_axis_in/skid_fields[124]$_DFF_PN0_/D``
     - 0.054
     - 0.052
     - -0.002
   * - ``u_bcast/gen_tx[3].u_tx_queue.spare[11]$_DFF_PN0_/SCD``
     - 0.056
     - 0.060
     - +0.004
   * - ``u_bcast/gen_tx[3].u_tx_queue.spare[16]$_DFF_PN0_/SCD``
     - 0.056
     - 0.061
     - +0.005
   * - ``u_axis_in/skid_fields[53]$_DFF_PN0_/D``
     - 0.057
     - 0.057
     - -0.001
   * - ``u_axis_in/room_in[12]$_DFF_PN0_/SCD``
     - 0.058
     - 0.059
     - +0.001
   * - ``u_axis_in/skid_fields[63]$_DFF_PN0_/D``
     - 0.058
     - 0.055
     - -0.003

Largest difference: 0.143 ns, against 0.020 ns.
