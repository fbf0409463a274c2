First placement
===============

The first run of the flow through placement on the whole design, at commit
``3c6c52e`` (``make place``, 8 threads). Timing is at SS with ideal clocks and
placement parasitics, 5% derates on cells and nets, 10% on the macros, 30 ps
of setup uncertainty, scan flops in.

.. image:: place-first.png

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Worst setup slack
     - -69.7 ps
     - +997.6 ps
   * - Total negative slack
     - -35.7 ns
     - 0
   * - Worst hold slack (ideal clocks)
     - -9.6 ps
     -
   * - Outline (die)
     - 414.5 x 82.9 um
     -
   * - Utilization (floorplan / placed)
     - 51.8% / 55.7%
     -
   * - SLVT share of 51,451 cells
     - 14.4%
     -
   * - Global route overflow
     - 0
     -

About 430 endpoints miss. Nearly all start at the miss queue head of the
metadata cache, whose lookup ready signal is a deep combinational function of
the queue and feeds the request port and, through the slot allocation, the
ROB's slot table in the same cycle:

::

   -69.7   16 u_meta.compare_addr[*] -> u_meta.items[*][*]
   -57.2    2 u_meta.queue_head[*] -> u_req_port.l2_req_ready
   -57.0   24 u_meta.queue_head[*] -> size_macro/addr_in[*]
   -48.4   83 u_meta.queue_head[*] -> u_meta.fill_pending[*]
   -43.8  102 u_meta.queue_head[*] -> u_req_port.skid[*][*]
   -40.3  841 u_meta.queue_head[*] -> u_rob.u_state.slot_id[*]
    -5.4    1 u_tx_lane1.lane_valid -> tx1_valid

The causes lie in the RTL: the lookup ready must come from registered state,
the allocation into the slot table must be registered, the replay choice and
the macros' address must be prepared a cycle ahead, the compare stage must be
split, and the write-lane valid needs an output flop of its own.

The layout tool also reports that 20.8% of the die asks for more than
detailed routing can fill, near the size macros' pin edges, the tag channel
and the north centre. Wider channels and soft keep-outs along the pin edges
were tried in scratch runs and gave the same crowding with worse slack, so they
were not kept. Routing is not reached in this run.
