Clock structure of clk_ll
=========================

The first trees missed insertion by a factor of two (r5: 711 ps at SS, skew 232 ps).
The clock record of the first trees put the time in the root (input net, a ``clk_ra``
tree ahead of the rate gate, three root cells), six delay buffers that the tree builder
added at the root, a deep trunk and one slow leaf stage. We rebuilt the structure in
tree-only experiments on placement 9 (``3_place.odb`` of run r10), each a run of the
flow's tree stage with its own hooks (``/var/cache/steatite/exp``, not committed),
measured by ``scripts/clock/run.sh --corners SS --modes rate_a`` with placement
parasitics and clock wires on M5.

Causes
------

The builder log of r10 shows the split that made the delay buffers:

.. code-block:: text

    [INFO CTS-0011]  Clock net "clk_ll" for macros has 66 sinks.
    [INFO CTS-0011]  Clock net "clk_ll_regs" for registers has 3144 sinks.
    [INFO CTS-0010]  Clock net "u_tx_output\/pipe_clk" has 1186 sinks.

The builder takes every clock gate's clock pin as a sink "with insertion delay",
builds a separate macro tree for the 65 gates (clusters of four within 168 um), a tree
under each gate, and a register tree for the 3,144 free flops, and then delays the
register tree to match the gated branches (the ``delaybuf`` cells). The gates hold
23,605 of the 26,748 flops, and many span the whole die: each of the 24 RwD entry
gates drives 663 flops over about 120 x 250 um, since the queue is sliced by bit.

Two more causes showed in the expanded clock path of the first experiment (e1):

.. code-block:: text

     Fanout  Cap   Slew  Delay   Time
        2   5.7  761.0   60.3  138.8 ^ u_clock_mux/u_test_mux_ll/Y (AO22x2_ASAP7_75t_SL)
        2  12.4   41.3   73.7  212.5 ^ clkbuf_0_clk_ll/Y (BUFx12f_ASAP7_75t_L)

The late slew at the test mux's output came from its other inputs: ``test_mode`` had no
buffer tree (19 ns of slew at the mux's B2; the flow SDC holds it at 0 and the resizer
never repairs a constant net), and ``clk_scan`` reached B1 over 100 um at 417 ps.

Changes
-------

* The rate gates, the join and both test muxes move to SLVT and are fixed beside their
  pins before global placement (``flow/clock_root.tcl``).
* The mux's synchronizers get a buffer of their own, and the rate pins' nets get no
  tree.
* Each clock gate is split into copies of at most 16 flops within 30 um, placed at
  their centre (``flow/clock_gates.tcl``). The free flops get one buffer per cluster of
  the same size, and each macro one buffer, so that every sink sits one stage below a
  leaf of a single tree. The builder then runs with ``-no_insertion_delay``, which keeps
  one tree and no latency balancing, and SLVT buffers (BUFx24 root, BUFx16f and
  BUFx12f).
* ``test_mode`` gets a buffer tree after the tree is built (``flow/scan_restitch.tcl``),
  and ``clk_scan`` a buffer at the test mux.

Experiments
-----------

Insertion is counted from the rate pin (the outside driver's own delay taken off),
SS, ``rate_a``, nominal. e0 to e7 assumed a BUFx2 driver at the pin, e8 the LVT BUFx8
that the constraints now name.

.. list-table::
   :header-rows: 1

   * - run
     - structure
     - gate copies
     - insertion max
     - skew
   * - e0
     - SLVT root, synchronizer buffer, stock builder (macro and register trees)
     - 0
     - 645.1
     - 104.6
   * - e1
     - gates split by count (20), gate nets left alone, separate trees kept
     - 1,786
     - 465.0
     - 92.1
   * - e2
     - one tree (``-no_insertion_delay``), free flops behind buffers, test_mode tree
     - 1,786
     - 472.1
     - 131.6
   * - e3
     - e2 with the macros as sinks
     - 1,786
     - 443.6
     - 104.0
   * - e4
     - e3, gates of 12, BUFx24/BUFx16f/BUFx12f LVT tree
     - 2,294
     - 396.5
     - 78.0
   * - e5
     - e4 with an SLVT tree
     - 2,294
     - 364.4
     - 76.2
   * - e6
     - e5, SLVT gates and stage buffers, clusters within 16 um, macro buffers
     - 6,124
     - 369.1
     - 58.5
   * - e7
     - e6 with clusters of 16 within 20 um, leaf clusters of 20 within 50 um
     - 4,589
     - 356.9
     - 61.9
   * - e8
     - clusters of 14 within 50 um, leaf clusters of 30 within 60 um
     - 2,376
     - 354.5
     - 74.4

   * - e9
     - committed flow of commit 98e0876 (root driver beside the test mux), with the chains reordered and ``test_mode`` buffered
     - 2,717
     - 361.5
     - 50.3
   * - e10
     - e9 with leaf clusters of 16 within 35 um
     - 2,717
     - 356.6
     - 54.6
   * - e11
     - e9 with BUFx24 allowed in the tree
     - 2,717
     - 383.5
     - 57.7

Run r11 (the same placement through the tree stage's repair, before the root
driver) measured 395.7 ps and 58.4 ps of skew at SS, 314.5 ps at TT and 273.4 ps at
FF (``runs/run-r11.rst``). In e9 the latest path ran, early delays of the setup
check's capture path:

.. code-block:: text

     pin 4.7, gate 12.6, OR2 20.6, AO22 20.1, root driver 23.2,
     trunk wire and builder's root 56.0, three BUFx16f 72.0, fourth level 27.4,
     leaf BUFx16f 63.8 (20 sinks, 45.8 fF), gate copy 34.9, wire 3.1

The leaf and the trunk wire are the largest stages left. e10's leaf clusters take 5
ps off; they are not in the flow yet, since the flow's settings sit in a file
that every stage's hash reads, and placement 11 had begun.

In e7 the flops alone spanned 295 to 344 ps and the macros, behind BUFx4 buffers,
came last at up to 357 ps. The committed settings take clusters of 16 within 30 um
(between e7 and e8 in copies) and a BUFx12f at each macro. In e5 the latest path ran:

.. code-block:: text

     pin to gate 19, OR2 27, AO22 47, root BUFx24 25, three BUFx16f 70,
     fourth level 30, leaf BUFx16f 43, gate copy 58, wire 16

What was not done: the experiments did not repair setup or hold, and none of them was
routed. The gate copies add cells (2,717 in run r11), which count towards the ceiling.

Bad inputs
----------

The insertion check now takes the pin's arrival off every sink. Its bad-input cases
were run again on experiment e8's tree: ``tests/cases/clock_macro_late.tcl`` (a replay
macro's clock behind three delay cells) failed the insertion limit and named the
macro, and ``tests/cases/clock_buffer_weak.tcl`` failed the skew limit and named a sink
of the weakened buffer, as both must.
