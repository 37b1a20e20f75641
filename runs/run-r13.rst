Run r13: placement 12 through the committed flow
================================================

Run r13 continues placement 12, which ``make place`` built from a clean folder with
the flow of commit 281ea94, through ``make final`` in the same work folder. No stage
before the tree was run again (their hashes matched), so every stage of this run
comes from committed files: the tree stage (8 threads), the ``scan_shift`` hold
repair, global routing (8 threads) and detailed routing (12 threads). Unlike run r12,
the root cells were placed by ``flow/clock_root.tcl`` before global placement.

.. image:: run-r13-routed.png
   :width: 30%
.. image:: run-r13.png
   :width: 30%
.. image:: run-r13-rudy.png
   :width: 30%

The first picture is the final database, the other two the database after global
routing and its congestion map.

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

Detailed routing
----------------

The router ran on 12 threads for 1 h 37 min (43.9 GB peak) and ended its 20 rounds
with two markers, against r5's 22 after 3 h 50 min:

.. code-block:: text

    round      0     1     2    3   4  5  6  7 ... 19
    markers 40583  6210  4643  181  10  7  7  2 ...  2

    violation type: Metal Spacing
        srcs: inst:u_staging\/bank\[0\].half\[0\].u_ram\/u_macro net:u_staging\/bank\[1\].half\[0\].u_ram\/rdata\[0\]
        bbox = (88.9560, 158.0160) - (88.9920, 158.0640) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_staging\/bank\[0\].half\[1\].u_ram\/u_macro net:u_staging\/bank\[1\].half\[1\].u_ram\/rdata\[0\]
        bbox = (155.9520, 158.0160) - (155.9880, 158.0640) on Layer M4

Both are the same spot of the two staging pairs, the first read data pin of the upper
macro against the obstruction of the lower one, 36 nm long on M4. Wire length is
1,127,430 um.

ECO stage
---------

Read with extracted parasitics, each corner loaded by name, the routed database had
-31.7 ps of setup at the slow corner (TNS -1.26 ns, the east outputs) and -3.0 and
-7.8 ps of hold at the slow and fast corners, in the flow's view with the flow SDC.
The ECO stage's setup repair stopped both times it ran, once with every move and once
with sizing and flavour swaps alone, on the same local net of nine pins:

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18525/Y' and
    net 'net18484' at grid (115425, 253365): found route to 1 pins, expected 8

A fresh global route in the session ahead of the repair did not help. The stage stays
outside the final database, so the final stage reads the routed database, and the
setup and hold misses above stand until sign-off reads them.

Final stage
-----------

The first final netlist could not be read by yosys, Icarus or Verilator: the tree
stage's fabric delay chain names each buffer and its output net alike
(``clk_fab_delay_0`` to ``clk_fab_delay_11``), and Verilog gives nets and instances
one name space. The final stage now renames such nets first
(``flow/final_names.tcl``, 12 nets on this run) and the netlist reads. The tree stage
keeps the names until it runs again, since a change there would re-run every stage
after it. The final report took 13.4 min, and OpenROAD's drop estimate reads 1.19% on
VDD and 1.11% on VSS.

Sign-off of run r13
-------------------

Four groups of ``signoff run`` ran side by side on the final database, each with its
own folder (``--only timing -j 3``, ``layout``, ``decks`` and ``logic`` with ``-j 2``),
beside the project's scripts. What had ended when this record was written:

.. code-block:: text

    PASS  parasitics   3 of 3 items passed
    PASS  corners      14 of 14 items passed
    OPEN  slack        52 of 63 items passed
    OPEN  electrical   10 of 19 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row steatite_ll:lvs: remove the row
    PASS  drc          3 of 3 items passed, 4272 s
    PASS  size, structure
    FAIL  equiv, crossings     OPEN rtl       (see below)

LVS is clean on r13; its only failing item is the pending row, which stays for the
release (r5). The kit's DRC deck finds nothing in r13's GDS, so the router's two
markers are not violations of the deck; the routing check, which reads the technology
LEF's rules, had not ended. Nor had the clocks, sdc, constrained and exceptions checks
of the timing group, or the power and drop checks. The
worst slacks of each mode and corner, from the timing group's reports:

.. code-block:: text

    mode    corner  setup, ps  (paths failing)  hold, ps  (paths failing)
    rate_a  SS        -30.1    (5)                -1.6    (1)
    rate_a  TT        +35.9                       -2.2    (1)
    rate_a  FF        +64.6                       -6.6    (5)
    rate_b  SS       +271.5                       -1.6    (1)
    rate_b  TT       +364.8                       -2.2    (1)
    rate_b  FF       +393.5                       -6.6    (5)

The worst setup path runs from ``u_reset_ll/stage2_reg`` to the fabric reset
synchronizer ``u_reset_ll_fab``, and the next ones from the AHB request words into
``u_cdc_handshake/ll_request``; the worst hold paths are scan links between
``u_ahb_regs`` registers. 28 pins break the slew limit at SS (311 on r5), worst
``u_staging/port_line[395]`` D at 499 ps against 320 ps, then two input buffers and a
row of scan enables by under 4 ps.

The project's clock scripts on the final database with its SPEF:

.. code-block:: text

    SS     rate_a  clk_ra    5.2  26756   267.4   322.1   344.2     372.3    56.1
    TT     rate_a  clk_ra    4.0  26756   214.4   258.2   283.0     305.9    42.3
    FF     rate_a  clk_ra    3.4  26756   187.1   225.1   252.1     272.5    34.6
    PASS insertion SS rate_a: 344.2 ps at u_tx_output/skid_data[158]$_DFF_P_/CLK, at most 350.0
    PASS modes SS: rate_a 344.2, rate_b 343.6, 0.7 ps apart, at most 20.0
    SS     rate_a  clk_ll   26756   272.6   349.5    76.9
    SS     rate_a  clk_fab     57   334.3   343.9     9.6

Insertion and skew pass at every corner on the extracted parasitics. Insertion is 15.6
ps under the placement estimate after the tree stage, and skew 4.4 ps over it. The scan flush passed;
the four-state reset, rate switch and latency scripts failed, because of the rewired
gates below.

Netlist rewired by the chain reorder
------------------------------------

The four-state reset run on the final netlist left bit 128 of ``tx_flit_data`` unknown
while ``tx_flit_valid`` was high. Traced back, the D input of
``u_tx_output/write_body[128]`` came from ``u_rx/u_rwd_queue/entry[12].data[56]``
through a buffer and an inverter, where the synthesized netlist has
``u_tx_output/t2_body[128]``. ``scripts/study/driver_compare.py`` compares every gate's
input drivers in the synthesized and final netlists, traced through buffers and hold
cells, and finds seven gates with one input moved to an unrelated register:

.. code-block:: text

    gate      cell        driver in synthesis                     driver in r13's final netlist
    _074867_  INVx1       u_tx_output/t2_body[128]                u_rx/u_rwd_queue/entry[12].data[56]
    _075317_  XOR2x2      u_replay/ram[4].u_decode/held_data[43]  u_rx/u_rwd_queue/entry[5].data[586]
    _097083_  OAI22x1     u_rx/u_rwd_queue/entry[11].data[273]    u_rx/u_rwd_queue/entry[6].data[443]
    _097217_  OAI22x1     u_rx/u_rwd_queue/entry[2].data[265]     u_tx_output/tx_flit_data[227]
    _097453_  OAI22x1     u_rx/u_rwd_queue/entry[14].data[252]    u_staging/line[256]
    _098652_  OAI22x1     u_rx/u_rwd_queue/entry[9].data[181]     u_rx/u_rwd_queue/entry[11].data[2]
    _099092_  OAI22x1     u_rx/u_rwd_queue/entry[20].data[155]    u_packer/dec_ndr_hdr[20]

On r5's netlists the same script finds none (0 of 70,436 gates), and on r13's
database after global placement (written out as Verilog) none either. Reading the
stage databases in turn, the buffer ``place16850`` that placement's repair put on
``t2_body[128]``'s output takes its input from that flop up to ``3_place.odb`` and
from ``entry[12].data[56]`` from ``4_1_cts_tree.odb`` on. In between runs the chain
reorder of the tree stage (``flow/scan_restitch.tcl``). ``t2_body[128]`` was the last
flop of a chain as placement stitched it, and ``place16850`` drove both the inverter and
a wire buffer on the way to the chain's ``scan_out`` port. The reorder moved the pin
that joins a chain's end to its port, and took ``place16850``'s own input for that pin,
so the inverter moved to the new chain's last flop with it. The same happened at seven
of the 40 chain ends.

The fix is in ``flow/scan_restitch.tcl``: the pin moved is the one at the deepest net
on the way to the port that carries nothing else, and after the rewiring the script
compares the source of every input of every cell but buffers, scan inputs and clocks
with the one before, and stops the flow if any moved. A first probe of global placement
(``scripts/study/place_connections.tcl``) had cleared the steps ahead of
``global_placement``, before the stage databases showed where the change came from.

The check was seen to fail on a bad input. On placement 12's database, a scratch copy of
the reorder that takes the old pin stops with the seven gates:

.. code-block:: text

    scan_restitch: _074867_/A now reads {u_rx\/u_rwd_queue\/entry\[9\].data\[459\]$_DFF_P_/QN}
    ...
    scan_restitch: _099092_/A2 now reads {u_rx\/u_req_queue\/entry\[4\].data\[36\]$_DFF_P_/QN}
    Error: run_bad.tcl, 3 scan_restitch: the rewiring changed the source of 7 functional inputs

The fixed reorder passed its own check in run r14's tree stage (placement 12 again),
and ``driver_compare.py`` finds 0 of 70,414 gates changed on r14's database after the
reorder.

Sign-off's logic checks see the same damage:

.. code-block:: text

    equiv | registers | fail | 13 of 26825 registers' next states differ from the
      synthesised netlist: u_rx.u_rwd_queue.slot[0].data[155], ...data[181], ...data[252],
      ...data[265], ...data[273] and 8 more
    rtl   | registers | fail | 13 of 27061 registers' next states differ from the RTL

Apart from those 13, the RTL match finds no register differing: the rate controller's
encoding, kept by the synthesis hook since commit e89922f, now matches. The crossings
check fails on a name: the register that drives the mux synchronizers is now called
``u_rate_ctrl.rate`` (the output it feeds) instead of ``u_rate_ctrl.select_reg``, so the
``[[crossing]]`` entry that names ``select_reg`` matches nothing. The configuration
keeps ``select_reg``, which r5's netlist has.

Run r13 is therefore not a candidate for release. Run r14 repeats the tree stage and
global routing on placement 12 with the fixed chain reorder.
