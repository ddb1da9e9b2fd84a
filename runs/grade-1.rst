Release 1.3's layouts at 7.5 ns
===============================

Run ``grade-1``: the layouts of release 1.3 timed under the 133 MHz grade, the worst paths by class at each level, and the first layouts that the flow closed at 7.5 ns from the same RTL.

Baseline
--------

Sign-off's ``timing`` group with the grade's configurations (``signoff run signoff/<level>_g133.toml --only timing``, commit 46a45f9) on the final layouts of release 1.3 (build of the ``release-4`` run, 1.2's layouts byte for byte):

.. list-table::
   :header-rows: 1

   * - level
     - setup (func, slow)
     - endpoints missing
     - hold (fast)
   * - ``sfe_port``
     - -0.288 ns, ``u_rx/link_state[1]`` to ``u_sched/space_ok[5]``
     - 37 of 10,861, 6.41 ns in all
     - +0.098 ns
   * - ``hekat_sfe``
     - -0.335 ns, ``u_axis_in/gen_port[1].u_feed.txq_vc[0]`` to ``u_port1/txq_vc[0]``
     - 18 of 25,409, 1.25 ns in all
     - +0.051 ns

The top's ``min_period`` also failed on ``u_port0/clk`` by 0.288 ns, since the partition's timing view carries its own worst register-to-register path as the clock pin's least period.

Worst paths by class
--------------------

``scripts/path_classes.tcl`` groups every endpoint within 0.7 ns of a miss by its start and end register, on the routed level with its extracted wires at the slow corner and the grade's SDC (recovery counted as setup). The same script on the first layouts closed at 7.5 ns (``route1`` below) gives the right-hand column.

.. list-table::
   :header-rows: 1

   * - class
     - worst on 1.3's layouts
     - closed by
     - on ``route1``
   * - partition grant loop, ``u_rx/link_state`` to ``u_sched/space_ok``
     - -0.288 ns, 16 endpoints
     - sizing. The path is 38 gates (6.34 ns of logic) through the scheduler's grant. At 8 ns the repairs stopped at their margin, and at 7.5 ns synthesis and the repairs size and restructure it to 34 gates and 6.24 ns. The grant's one-cycle loop over credits and window space is the specification's, so the RTL keeps it.
     - +0.214 ns
   * - receive buffer read, SRAM ``B_DOUT`` to ``even_capture`` and ``odd_capture`` (transmit buffer and retry alike)
     - -0.287 ns, 6 endpoints
     - placement and the SRAM clock lead. The SRAM's clock-to-output is 6.9 ns with derate, and its capture registers stand at its pins.
     - +0.200 ns
   * - ``u_rx/link_clear`` to ``u_retry``, ``u_tx``, ``u_sched`` (link restart clear)
     - -0.278 ns, 91 endpoints
     - buffering of a high-fanout net by the repairs
     - +0.189 ns
   * - partition inputs ``txq_*`` to the transmit buffer's descriptors
     - -0.087 ns, 17 endpoints
     - sizing at the pins
     - +0.230 ns
   * - partition reset recovery, ``rst_n`` to its flip-flops
     - +0.473 ns
     - a planned reset trunk (the chain of slew buffers grew at 7.5 ns)
     - +0.202 ns
   * - top stream input feed to the partitions, ``u_feed.txq_vc`` to ``u_port1``
     - -0.335 ns, 4 endpoints
     - placement and sizing of the slice's output stage
     - +0.039 ns
   * - top output collect multiplexer, ``u_collect.read_ptr`` to ``out_fields`` and ``skid_fields``
     - -0.246 ns, 105 endpoints
     - sizing
     - +0.169 ns
   * - top stream input room, ``s_axis_tdest`` to ``s_axis_room`` and ``ready``
     - -0.099 ns, 65 endpoints
     - sizing behind the input ports
     - +0.155 ns
   * - beat fields' trunk, ``beat_fields`` to the slices' queue entries and the broadcast queues
     - +0.084 ns, 21 endpoints
     - the trunk build (its repeaters are also three times the bound)
     - over +0.3 ns
   * - mass-memory stages
     - over +0.7 ns
     - nothing needed
     - over +0.7 ns
   * - top reset stages to the partitions' ``rst_n``
     - +0.153 ns
     - the partition's reset trunk, which sets the recovery arc of its timing view
     - -0.470 ns

No class needs an RTL change. Every failing class of 1.3's layouts closed under the flow's own repairs once the flow timed at 7.5 ns, apart from the reset into the partitions.

First layouts at 7.5 ns
-----------------------

``make route`` at commit 46a45f9 (``route1``): synthesis and every layout stage of both levels at the faster grade's SDC, floorplan, pins and grid as in 1.3, 608 s.

.. list-table::
   :header-rows: 1

   * - level
     - cells, area
     - flow setup, hold
     - overflow before detailed routing
   * - ``sfe_port``
     - 34,104, 610,250 um2
     - +0.169 ns, +0.102 ns
     - 12 tracks after the first full route, 2 after the repairs
   * - ``hekat_sfe``
     - 46,707, 1,180,962 um2
     - -0.470 ns (two reset paths, tns -0.91 ns), +0.051 ns
     - 5,435 tracks over the adjusted capacity, no edge short of tracks

The top's two misses are the reset stages of ports 2 and 3 into the partitions' ``rst_n``: the partition's view gives the recovery of its longest reset branch behind the pin, and that branch is the chain of slew buffers that the repair builds.
