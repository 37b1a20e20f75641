Placement 3: separate port reset synchronizers, precomputed queue selects (reverted)
=====================================================================================

Placement 2 left two causes (see its record). We gave each side's port gates a reset
synchronizer of their own, and wrote the east queues so that ``m2s_*_ready`` only
selects between next states formed before it arrives. The bench passed all twelve runs
on this RTL. The run used the same flow, 8 threads, about 25 minutes.

.. image:: placement-3.png

The result was worse, at -135 ps:

.. code-block:: text

   -134.9    23 m2s_rwd_ready -> u_rx/u_rwd_queue/read_place[*]
   -125.0     5 m2s_rwd_ready -> u_rx/u_rwd_queue/count[*]
   -113.0     1 u_reset_east/stage2_reg -> phy_rate_ack
    -99.8     1 m2s_rwd_ready -> u_rx/u_rwd_queue/u_head_gate/u_cell/ENA
    -78.7     1 u_reset_east/stage2_reg -> s2m_ndr_ready

Synthesis merged the two identical synchronizers into one flop (``u_reset_east`` now
drives ``phy_rate_ack`` on the west edge as well), and ABC rebuilt the ready's cone
into the same depth as before, so the precomputed form bought nothing. The changes were
reverted. The next attempt is a two-slot east output stage in ``rx_queue``, so that
the ready only moves a one-bit select and the slot valids, with the refill one cycle
later from registered state, and port gate registers kept apart with a keep attribute.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 2
     - placement 3
   * - setup WNS at SS, ps
     - -101
     - -135
   * - setup TNS, ns
     - -4.3
     - -5.8
   * - violating path groups
     - 11
     - 11
   * - placed core cells
     - 77,995
     - 78,395
   * - cell area, um2
     - 15,426
     - 15,407

Not checked: hold, clock tree, routing, sign-off.
