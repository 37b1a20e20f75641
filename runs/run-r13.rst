Run r13: placement 12 through the committed flow
================================================

Run r13 continues placement 12, which ``make place`` built from a clean folder with
the flow of commit 281ea94, through ``make final`` in the same work folder. No stage
before the tree was run again (their hashes matched), so every stage of this run
comes from committed files: the tree stage (8 threads), the ``scan_shift`` hold
repair, global routing (8 threads) and detailed routing (12 threads). Unlike run r12,
the root cells were placed by ``flow/clock_root.tcl`` before global placement.

.. image:: run-r13.png
   :width: 45%
.. image:: run-r13-rudy.png
   :width: 45%

The pictures are of the database after global routing.

Tool lines
----------

.. code-block:: text

    clock_gates: 66 gates and 2691 copies, at most 16 flops within 30 um each
    clock_gates: 3144 free flops and 9 macros behind 293 stage buffers
    cts_post: clk_fab 224.0 ps ahead of clk_ll, 11 buffers added
    [INFO RSZ-0032] Inserted 6362 hold buffers.
    shift_hold: 7143 hold buffers in the database

    Before repair at global routing:
    worst slack max -135.12
    tns max -3875.59
    After repair at global routing:
    worst slack max -16.90
    worst slack min -9.52
    tns max -94.73
    m2s_rwd_hdr[83] (output)              702.10  719.00  -16.90 (VIOLATED)
    m2s_rwd_data[482] (output)            702.10  716.94  -14.84 (VIOLATED)

    Total          6045776       1939904           32.09%             7 /  5 / 50
    [INFO GRT-0018] Total wirelength: 1332400 um

Clock checks on the database after the shift repair (placement parasitics, clock
wires on M5, all corners and both rate modes):

.. code-block:: text

    corner mode    pin     input  sinks     min    mean     max  late max    root
    SS     rate_a  clk_ra    6.9  26756   287.4   336.0   359.8     388.7    56.8
    TT     rate_a  clk_ra    5.2  26756   231.3   270.0   296.0     319.4    42.6
    FF     rate_a  clk_ra    4.3  26756   202.4   235.9   263.8     284.7    34.8
    FAIL insertion SS rate_a: 359.8 ps at u_replay/ram[0].u_decode/held_data[35]$_DFF_P_/CLK, at most 350.0
    PASS modes SS: rate_a 359.8, rate_b 359.1, 0.7 ps apart, at most 20.0
    SS     rate_a  clk_ll   26756   294.2   366.7    72.5
    SS     rate_a  clk_fab     57   325.6   333.4     7.8
    PASS slvt_share: 11.07% of 90643 standard cells are SLVT, at most 32%

Reading
-------

With the root cells placed before global placement, the east outputs that failed run
r12 at global routing (``m2s_req_hdr[27]`` at -153.6 ps on a detoured net) close to
within 17 ps, and the total negative slack falls from 0.81 to 0.09 ns. The tree is
3.2 ps slower at SS than r12's and its skew 17.9 ps wider, with the latest sink in the
replay field's decoders. Insertion stays over the limit at SS (by 9.8 ps) and passes
at TT and FF.

The overflow of 50 is all horizontal, in one patch of 6 by 9 um at x 185 to 192 um
and y 110 to 120 um, the east staging macro's lower east corner. Its nets are the
S2M data pins and the M2S write data pins beside the macro. The macro covers M1 to
M4, so pins placed on M4 beside it must run down the 2.16 um column on M5 and turn
west below the corner, where the two pin groups meet. Pins on M6 beside the macro can
pass over it. Assigning the M6 pins beside the macro and the M4 pins above and below
it is the next floorplan change. It needs a new placement and is not in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run r12
     - run r13
   * - ``clk_ll`` insertion from the pin, SS / TT / FF
     - 356.6 / 289.2 / 255.9 ps
     - 359.8 / 296.0 / 263.8 ps
   * - ``clk_ll`` skew, SS
     - 54.6 ps
     - 72.5 ps
   * - hold buffers
     - 6,603 and 1,036 for ``scan_shift``
     - 6,362 and 781 for ``scan_shift``
   * - global routing overflow
     - 39
     - 50
   * - setup after repair at global routing
     - -153.6 ps
     - -16.9 ps
   * - TNS after repair at global routing
     - -0.81 ns
     - -0.09 ns
   * - hold at global routing, flow view
     - -11.0 ps
     - -9.5 ps
