Run r11: placement 9 with the new clock network
===============================================

Run r11 took placement 9's database (run r10, flow 0246df6) through the tree
stage and global routing with the clock network of commit fce66b5
(``runs/clock-structure.rst``): root cells fixed in SLVT beside their pins
(placed here in the tree stage, since placement 9 predates
``flow/clock_root.tcl``), gates split by cluster, a stage buffer for the free
flops and macros, one SLVT tree, ``test_mode`` buffered, the fabric tree delayed
to the link tree's mean, and hold repair allowed the kit's delay cells. It was
run with ORFS's targets directly (tree stage 34 min and global routing 41 min,
8 threads), not through ``make``. The root driver beside the test mux (commit
98e0876) came after it.

.. image:: run-r11.png
   :width: 45%
.. image:: run-r11-rudy.png
   :width: 45%

Tool lines
----------

.. code-block:: text

    scan_restitch: 40 chains of 685 ... 51 flops, links within one leaf net 13822 before and 26572 after
    cts_post: clk_fab 234.3 ps ahead of clk_ll, 11 buffers added
    cts_post: clk_fab 37.2 ps ahead of clk_ll, 1 buffers added
    [INFO RSZ-0046] Found 4456 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7452 hold buffers.
    cts_post: 7452 hold buffers in the database

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              897048        344326           38.38%             4 /  0 /  5
    M3             1329905        657736           49.46%             0 /  2 / 12
    M4             1020279        370748           36.34%             2 /  0 /  9
    M5             1107034        290295           26.22%             0 /  2 /  9
    M6              843446        195471           23.18%             1 /  0 /  2
    M7              847752         60933            7.19%             0 /  2 / 10
    Total          6045464       1919509           31.75%             7 /  6 / 47
    [INFO GRT-0018] Total wirelength: 1318826 um

Clock checks on the tree stage's database (placement parasitics, clock wires on M5,
``scripts/clock/run.sh``, all corners and both rate modes, 25 min):

.. code-block:: text

    corner mode    pin     input  sinks     min    mean     max  late max    root
    SS     rate_a  clk_ra    6.1  26756   337.3   363.7   395.7     425.4    94.7
    TT     rate_a  clk_ra    4.6  26756   260.4   283.0   314.5     338.1    65.3
    FF     rate_a  clk_ra    3.8  26756   220.7   241.5   273.4     294.0    49.5
    PASS modes SS: rate_a 395.7, rate_b 394.9, 0.8 ps apart, at most 20.0
    PASS skew SS rate_a clk_ll: 58.4 ps over 26756 sinks
    PASS skew SS rate_a clk_fab: 11.9 ps over 57 sinks

Reading
-------

The chains now join flops under one leaf on 26,572 of about 26,750 links, and the
hold repair needed 7,452 buffers against 16,618 on run r10's older tree. Every one of
them is a BUFx2_ASAP7_75t_R (counted in the database): the kit's LVT delay cells
were allowed, and the resizer chose none of them. The overflow
in the ``rx_flit_*`` pin region, where r10's hold buffers crowded, is gone. All of the
47 that remain lie at x 180 to 190 um, y 100 to 120 um, the staging block's lower
east corner, on the ``m2s_rwd_data``, ``s2m_drs_data``, ``m2s_rwd_hdr`` and
``m2s_rwd_be`` pin nets (congestion report). That is the split between the S2M and
M2S pin groups, which commit 98e0876 moves to the staging block's middle.

Insertion at SS missed by 46 ps. The expanded clock path showed the test mux driving
the trunk's first wire (24 fF, 56 ps, 133 ps of slew) and the builder's root buffer
taking another 68 ps. With a BUFx24 beside the mux, the same placement gave 361.5 ps
and then 356.6 ps with leaf clusters of 16 within 35 um (tree-only experiments e9
and e10 on placement 9, SS ``rate_a``, placement parasitics). TT and FF pass.

Setup after repair at global routing is -305.4 ps at ``m2s_req_hdr[27]``, with
the next endpoint at -65.2 ps and TNS -0.54 ns. With placement parasitics the same
path is -33.0 ps: its last wire runs from an OA21 and a BUFx16f to the output
buffer at the east pin (214 ps of slew, 71 ps), so the global route of that one net
takes a long detour. Before the repair at global routing the worst was -127.7 ps,
with the scan input paths first: the chains now begin and end wherever the leaf
order cuts them, up to about 150 um from their north-edge ports.

.. list-table:: Placement 9 with the old and the new tree
   :header-rows: 1

   * - figure
     - run r10
     - run r11
   * - hold buffers after the tree stage
     - 16,618
     - 7,452
   * - hold after the tree stage (flow view)
     - +9.4 ps
     - +7.1 ps
   * - setup after the tree stage's repair
     - -32.2 ps
     - -148.8 ps (scan input path)
   * - global routing overflow
     - 278
     - 47
   * - wirelength after global routing
     - 1,492,138 um
     - 1,318,826 um
   * - setup after repair at global routing
     - -161.4 ps
     - -305.4 ps (one net), then -65.2 ps
   * - ``clk_ll`` insertion from the pin, SS
     - not measured (r5 routed: 711 ps with the driver)
     - 395.7 ps
   * - ``clk_ll`` skew, SS
     - not measured (r5 routed: 232 ps)
     - 58.4 ps

Port registers against the mean arrival (an estimate for sign-off's ``clocks`` check,
SS ``rate_a``, placement parasitics): of the flops reached from a port through buffers
and inverters alone (a scratch script on the tree stage's database, not committed), the
450 on ``s2m_*`` lie within -16.7 and +16.8 ps of ``clk_ll``'s mean, the 799 on
``tx_flit_*`` within -16.1 and +23.1 ps, and the 39 on ``ahb_*`` within 2.2 ps of
``clk_fab``'s. The ``m2s_*`` outputs pass through logic, and most ``rx_flit_*`` inputs through more
hold buffers than the search's four levels, so they were not measured. Sign-off
allows 44.4 ps; r5 had 115 ps.

Hold, one corner at a time
--------------------------

``scripts/study/hold_by_corner.tcl`` read the global-routing database with the FF
libraries alone, a mode's SDC and placement parasitics. Its first runs read the SDC
without ``::clock_tree_built`` (port budgets from the ideal edge) and with the
platform's average wire for the clock nets, and showed misses of -253 ps that came
from those two settings alone. With both set as the flow sets them:

.. code-block:: text

    rate_a      HOLD_CLASSES FF:                 worst slack min   4.00
    scan_shift  HOLD_CLASSES FF: D 373 SI 1      worst slack min -74.01

The ``scan_shift`` misses start at the register handshake's synchronizer (-74.0 ps,
fabric to link), then the handshake's request word (-17.9 ps) and the port registers
(about -8 ps). The tree stage's repair never sees them, since the flow SDC holds
``test_mode`` at 0. ``flow/shift_hold.tcl`` (commit a150681) repairs hold with the
``scan_shift`` SDC alone after the tree stage; on a copy of r11's database it found
723 endpoints at -74.0 ps in the flow's two-corner view and left +9.1 ps with 906
buffers in 28 s.

Detailed routing of r11 ran at 8 threads to learn its convergence. Its first round
ended with 38,617 markers after 54.6 min (38.5 GB at its peak), about r5's 39,475
with sixteen times r5's overflow removed, so the first round's markers come from
elsewhere than the overflow. It was stopped in its second round, to free the memory
for the tree stage of run r12.
What was not done: no extraction, no sign-off run, no hold check one corner at a time.
