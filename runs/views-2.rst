Hand-off views of the route-4 layouts
=====================================

Run ``views-2``: ``make views``, ``make check-views`` and ``make check-views-bad`` on the final layouts of run ``route-4`` (commit c7b7c52), with the scripts of record ``views-1``. Both levels' views were written from the same final databases, so unlike ``views-1`` they belong together. The views are in ``build/handoff/<level>/``.

.. list-table::
   :header-rows: 1

   * - view
     - ``sfe_port`` (bytes)
     - ``hekat_sfe`` (bytes)
   * - GDS, the top's with the partitions
     - 49,199,062
     - 132,568,214
   * - LEF abstract
     - 178,455
     - 517,592
   * - Liberty, slow / typical / fast
     - 1,134,423 / 1,152,784 / 1,143,913
     - 2,766,240 / 2,799,793 / 2,826,619
   * - netlist without and with supply pins
     - 6,269,828 / 8,257,174
     - 12,474,151 / 16,000,429
   * - SPEF, slow / typical / fast
     - 72,255,812 each
     - 125,950,453 each
   * - SDC, ``func`` and ``shift`` at three corners
     - 185,649 to 192,848
     - 465,506 to 531,715

Read-back
---------

Each LEF abstract was read by the placer with the level's netlist and placed, and each Liberty view was timed against the level's own flat timing on the SPEF of its corner, port by port, within 15 ps. Each stand-alone SDC was timed against the level's own constraints within 1 ps, and was checked to read no other file and to name no part of sign-off's install.

::

  PASS outline                BLOCK hekat_sfe, 3804.80 by 2381.40 um; layout 3804.80 by 2381.40 um
  PASS pins                   1077 of 1077 port bits with a pin; missing 0, off the edge 0, not in the netlist 0
  PASS supply taps            VDD at 330.48, 1091.44, 1852.40, 2613.36, 3374.32, VSS at 430.48, 1191.44, 1952.40,
                              2713.36, 3474.32 um on TopMetal2 in the south strip (71.82 um)
  PASS setup                  0 of 1072 ports beyond 15 ps; largest -8.4 ps at scan_out[12], mean -0.7 ps
  PASS hold                   0 of 1070 ports beyond 15 ps; largest -3.9 ps at m_axis_tdata[4], mean -1.0 ps
  PASS setup                  0 of 431 ports beyond 15 ps; largest -2.5 ps at lane_tx_k[1], mean -0.6 ps
  PASS standalone             0 lines that read other files, 0 that name sign-off's helper

.. list-table:: Largest difference of the Liberty views from the level's flat timing
   :header-rows: 1

   * - corner
     - ``sfe_port`` setup / hold
     - ``hekat_sfe`` setup / hold
   * - slow
     - -2.5 / -3.3 ps
     - -8.4 / -3.9 ps
   * - typical
     - -1.9 / -2.0 ps
     - -2.0 / -2.7 ps
   * - fast
     - -1.0 / -1.3 ps
     - -1.6 / -1.8 ps

Every stand-alone SDC gave the same endpoints, failing endpoints, worst and total slack as the mode's own constraints. ``make check-views-bad`` spoiled the top's slow Liberty, LEF and ``func`` slow SDC, and each read-back failed where it must (a setup arc at ``m_axis_tvalid``, 32 missing pins of ``lane0_rx_data`` and a missing VSS shape, and an unconstrained endpoint).
