Placement 2: first placement with the gated registers
=====================================================

The full RTL at ``HDR_QUEUE_DEPTH`` 4, with the wide registers and the east queue heads
on clock gates, was synthesized, floorplanned, scan-swapped and placed with
``make place`` on 8 threads (about 25 minutes). Timing was read at SS in ``rate_a``
with ideal clocks, placement parasitics, 3% setup uncertainty and the flow SDC.

.. image:: placement-2.png

Placement 1, with the flow scripts of that hour and with the receive CRC fed from the pins and
``test_mode`` free in the flow SDC, ended at -183 ps. Its path groups, read with
``report_checks``, were:

.. code-block:: text

   -183.0     1 test_mode -> ahb_hresp
   -151.3     5 m2s_req_ready -> u_credit/req_owed[*]
   -122.6    24 m2s_req_ready -> u_rx/u_req_queue/read_place[*]
    -72.4   127 rx_flit_data[*] -> u_rx/u_crc/partial[*][*]

The ``test_mode`` paths run through the reset synchronizers' test bypass to the port
gates, which only the scan mode times, so the flow SDC now holds ``test_mode`` at 0.
The east readies reached the credit counters in the same cycle, so the freed credit
is now registered. The receive CRC took a 64-input XOR from the pins, so it now runs
whole in R2 from the port register. Placement 2 has these changes:

.. code-block:: text

   -101.5     1 u_reset_ll/stage2_reg -> s2m_ndr_ready
    -91.8    23 m2s_rwd_ready -> u_rx/u_rwd_queue/read_place[*]
    -84.4     5 m2s_req_ready -> u_rx/u_req_queue/count[*]
    -33.6     1 m2s_req_ready -> u_rx/u_req_queue/u_head_gate/u_cell/ENA

The port gates sit at the far end of the link-layer reset tree (the path crosses an
INVx13 root and a BUFx24 before the NOR gate), and the queue's read place and count
take five gates after the ready. Placement 3 gives each side's port gates a reset
synchronizer of their own and lets the ready only select precomputed next states.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1
     - placement 2
   * - setup WNS at SS, ps
     - -183
     - -101
   * - setup TNS, ns
     - -12.5
     - -4.3
   * - violating path groups
     - 20
     - 11
   * - placed core cells
     - not read
     - 77,995
   * - cell area, um2
     - not read
     - 15,426

The congestion map (RUDY) shows the macro pin channels and the west receive pins as the
hottest places, and no tile beyond the macros' own blockage.

.. image:: placement-2-congestion.png

Not checked here: hold, the clock tree, routing and every sign-off check.
