r29: where the global-route hold view parts from sign-off
=========================================================

A measurement on release 1.4's databases (runs r26 and r27), not a flow change. The
global-route stage reads 40 of the 46 endpoints that ``make hold-view`` compares 2.6 to
16.9 ps more optimistic at FF than sign-off. The worst hold path of each endpoint was
reported with its full clock paths twice: on ``groute.odb`` with the global-route
parasitics and the constraints read after them, as ``flow/groute.tcl`` does, and on
``final.odb`` with ``final.spef``. On the worst-diverging endpoint the first session
reproduced the flow's global-route slack (41.3 against 41.2 ps) and the second
sign-off's (23.9 against 24.2 ps); the others were not compared so. Each difference (global route
minus final) was split by its part of the check; a positive figure is optimism at global
route.

.. list-table::
   :header-rows: 1

   * - endpoint (start)
     - slack
     - launch clock
     - data path
     - capture clock
     - library hold
   * - ``u_record.rec_wr_tag[134]/SI`` (``scan_in[5]``)
     - +17.4 ps
     - +10.8 ps
     - +17.4 ps
     - -14.8 ps
     - +4.0 ps
   * - ``u_record.s5_tag[21]/SI``
     - +11.7 ps
     - +14.1 ps
     - +9.6 ps
     - -14.1 ps
     - +1.6 ps
   * - ``u_replay.spare_data[87]/SI`` (``scan_in[1]``)
     - +9.6 ps
     - +10.8 ps
     - +7.2 ps
     - -9.9 ps
     - +1.4 ps
   * - ``u_id_store.g_word[1].value[16]/D``
     - +7.3 ps
     - +9.4 ps
     - +10.7 ps
     - -13.0 ps
     - -0.3 ps
   * - ``u_ingress.g_queue[1].entry_attr[38]/D``
     - +6.8 ps
     - +12.7 ps
     - +4.7 ps
     - -11.5 ps
     - -0.1 ps
   * - ``u_tile_store.g_depth[2]`` macro ``wdata_in[14]``
     - +6.6 ps
     - +11.8 ps
     - +5.5 ps
     - -11.5 ps
     - 0.0 ps

For an input port the launch clock is the reference register's arrival, which the input
budget adds. The clock tree reads 10 to 15 ps slower on global-route parasitics at both
ends of every path, about a third in wires and two thirds in cell delays (larger input
slews), and the two ends nearly cancel. The optimism is the data path, 2 to 17 ps slower
at global route in wires and cells alike, and on scan-in paths also a library hold up to
4 ps smaller, from the slews. So the global-route estimate is pessimistic on delay
everywhere, which is optimistic for hold only where the data path is long against the
clock paths.

A per-layer capacitance fitted to the final extraction (M5 0.142 fF/um against the
platform's 0.172, the other layers within 4%) did not bring the view closer on the worst
endpoints (+11.2, +13.5 and +6.9 ps on the three above). The estimate's lengths and its
slews, not the layer capacitance, are the next thing to compare; that was not done. The
flow covers the difference with its 9 ps hold margin at global route and the hold ECO
stage after routing, and the global-route view stays a listed miss.
