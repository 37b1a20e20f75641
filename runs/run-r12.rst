Run r12: placement 9 with the committed tree stage
==================================================

Run r12 took placement 9's database (run r10) through the tree stage, the
``scan_shift`` hold repair and global routing with the flow of commit 281ea94: the
clock network of run r11 plus the root driver beside the test mux, leaf clusters of at
most 16 within 35 um, and ``flow/shift_hold.tcl``. The root cells were placed in the
tree stage, since placement 9 predates ``flow/clock_root.tcl``. It ran through ORFS's
targets (8 threads, 4 for the shift repair), not through ``make``.

.. image:: run-r12.png
   :width: 45%
.. image:: run-r12-rudy.png
   :width: 45%

Tool lines
----------

.. code-block:: text

    cts_post: clk_fab 217.7 ps ahead of clk_ll, 10 buffers added
    [INFO RSZ-0032] Inserted 6603 hold buffers.
    scan_shift before its hold repair:  worst slack min -67.81
    [INFO RSZ-0046] Found 809 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1036 hold buffers.
    scan_shift after its hold repair:   worst slack min 10.01
    shift_hold: 7639 hold buffers in the database

    Total          (M2 3, M3 2, M4 13, M5 8, M6 1, M7 12)                      39
    [INFO GRT-0018] Total wirelength: 1334720 um

    m2s_req_hdr[27] (output)              700.96  854.55 -153.59 (VIOLATED)
    m2s_rwd_data[475] (output)            700.96  768.79  -67.83 (VIOLATED)

Clock checks on the database after the shift repair (placement parasitics, clock
wires on M5, all corners and both rate modes):

.. code-block:: text

    corner mode    pin     input  sinks     min    mean     max  late max    root
    SS     rate_a  clk_ra    6.1  26756   302.1   335.9   356.6     385.8    56.9
    TT     rate_a  clk_ra    4.6  26756   241.3   269.6   289.2     312.4    42.8
    FF     rate_a  clk_ra    3.8  26756   210.1   235.5   255.9     276.6    35.0
    FAIL insertion SS rate_a: 356.6 ps at u_ndr_queue/port_hdr[9]$_DFF_P_/CLK, at most 350.0
    PASS modes SS: rate_a 356.6, rate_b 355.8
    PASS skew SS rate_a clk_ll: 54.6 ps over 26756 sinks
    PASS skew SS rate_a clk_fab: 11.9 ps over 57 sinks
    PASS slvt_share: 11.06% of 91244 standard cells are SLVT, at most 32%

Reading
-------

The repairs left the tree as the tree-only experiment e10 built it: insertion is the
same 356.6 ps at SS, 6.6 ps over the limit, and passes at TT and FF; skew passes at
every corner. The ``scan_shift`` repair found 809 endpoints (the handshake's
synchronizer, its request word, the port registers) and left +10.0 ps in the flow's
two-corner view with 1,036 buffers. Overflow is 39, all again at the staging block's
lower east corner on the east data pins' nets (36 at x 180 to 190 um, y 110 to 120
um). ``m2s_req_hdr[27]`` is again the worst setup endpoint after repair at global
routing, as on r10 and r11, and the east outputs follow it.

.. list-table::
   :header-rows: 1

   * - figure
     - run r11
     - run r12
   * - ``clk_ll`` insertion from the pin, SS / TT / FF
     - 395.7 / 314.5 / 273.4 ps
     - 356.6 / 289.2 / 255.9 ps
   * - ``clk_ll`` skew, SS
     - 58.4 ps
     - 54.6 ps
   * - hold buffers
     - 7,452
     - 6,603 and 1,036 for ``scan_shift``
   * - ``scan_shift`` hold, flow view
     - not repaired (-74.0 ps at FF alone)
     - +10.0 ps
   * - global routing overflow
     - 47
     - 39
   * - setup after repair at global routing
     - -305.4 ps, then -65.2 ps
     - -153.6 ps, then -67.8 ps
   * - TNS after repair at global routing
     - -0.54 ns
     - -0.81 ns
   * - hold at global routing, flow view
     - -9.5 ps
     - -11.0 ps

Not done: detailed routing, extraction, sign-off, and hold one corner at a time on
this run.
