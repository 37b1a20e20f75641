Steatite-LL design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and were
given only the requirements and the plan. The design review lists nine serious findings
(R1 to R9) and six minor ones (R10 to R15). A second reading of the plan against the
requirements found the cases C1 to C5. Every fix now stands in the specification
(Steatite-LL specification) and, where it concerns logic, in the RTL. This document
gives each finding's fix, the commit that made it, and the test or run that covers it
today, with the commit on which that coverage was last seen.

Runs named below
----------------

The RTL is frozen at 55debad, and no later commit changes ``rtl/``, so every bench
result below is on that RTL. Bench runs are named by their ``+test=`` name
(Steatite-LL testbench, section Test plan). CI at c5f5ced and r17 ran the bench of
4b4f309, and no later commit changes ``tb/``. That bench extends the one of 3622cc3
with the cases of 0a8de83 (group flits in ``stress``, the link-down registers,
CRC_ERRORS at 0xFFFF, the protocol-error outcomes) and test mode at the end of
``reset_both``, and it keeps every case named below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - name
     - what ran
     - commit
   * - CI
     - on every landing, the sign-off checks lock, design, bench, coverage and mutants,
       then the flow to placement, the early sign-off and the floorplan check
     - passed at c5f5ced, with the bench of 4b4f309
   * - r17
     - the complete sign-off run of routed run r17 after its second hold pass (record
       of run r17). All 28 checks that apply passed and the verdict is SIGNOFF PASS.
       They include bench, coverage, mutants, gatesim (the twelve runs on the
       synthesized and final netlists, from three random starts and from all ones, 24
       of 24), equiv, rtl, crossings, routing, lvs, drc, slack (setup and hold in every
       mode and corner), clocks, electrical, power and ir. Sign-off sets no insertion
       limit, and insertion is open in the project's scripts
     - RTL 55debad, the bench of 4b4f309, flow 767c64d to detailed routing, the fix
       stage of 87774c8 with the marker round of ec958c8, the second hold pass at
       842dd1e
   * - r17 scripts
     - the project's scripts on r17's final netlist. The four-state reset, scan flush,
       rate switch and latency bounds passed, and so did the floorplan rules on r17's
       placement (placement 15). The clock scripts failed on insertion only
     - RTL 55debad
   * - model
     - ``make -C murphi model`` and the counterexample runs (Steatite-LL protocol
       models, section Results), not part of CI
     - c43fbea, models unchanged since

Findings and fixes
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix
     - commit
   * - R1
     - M2S credits tied to the header queue depth: four RwD credits carry 5 flits in 11
       cycles, about 455 protocol flits per 1000 cycles against 990
     - serious
     - M2S credits and receive queues sized from the credit loop (``RX_CREDITS``), and
       ``HDR_QUEUE_DEPTH`` sizes the S2M header queues only
     - specification 37dd61d, RTL 1dd1c61
   * - R2
     - with five receive stages the fourth Req of one flit reaches the east pins in cycle 8
     - serious
     - four register stages, the bound taken for a message that finds its queue empty
       and ready high
     - 1dd1c61, east output stage a2a0669 and 55debad
   * - R3
     - the replay read meets the in-flight replay writes in the single-port macros
     - serious
     - the read starts after the last decided flit is written, and the first replayed
       flit leaves by cycle 12
     - specification 37dd61d, RTL 1dd1c61
   * - R4
     - a stall seen one cycle late drops a macro read
     - serious
     - macros keep ``ce_in`` high at the last address while stalled, and a staging slot
       is freed only once its data is registered
     - 1dd1c61
   * - R5
     - ``s2m_drs_ready`` cannot fall in the cycle of a staging bank conflict, so a line is
       lost
     - serious
     - one-entry write buffer in front of the staging macros
     - 1dd1c61
   * - R6
     - 256 unacknowledged flits make a RETRY.Req for the oldest flit equal to one for
       the next
     - serious
     - at most 255 unacknowledged flits
     - 37dd61d, 1dd1c61
   * - R7
     - 10 um ECC channels cannot hold their logic, and the staging column overlapped
       the replay field
     - serious
     - channels sized from their content, staging macros as a 2x2 block above the replay
       field's east end
     - 01c972d, then b0d1dc8 (single replay macro at the west end, channel above the
       field), 903df29 and 0246df6
   * - R8
     - an RVT mux chain and macro clock pins on leaves give 366 ps of insertion
     - serious
     - SLVT root cells beside their pins, macros behind a matching stage in one tree
     - fce66b5, root driver 98e0876, budget in the specification 6868af5
   * - R9
     - a bad-CRC flit advances the decoder's owed-data count
     - serious
     - decoder state commits only with a good CRC
     - 1dd1c61
   * - R10
     - static drop judged at the typical corner understates the slow-voltage drop
     - minor
     - grid designed to 2.4% at the typical corner
     - grid of 01c972d, unchanged
   * - R11
     - an asynchronous reset of a mux enable can meet the ICG latch as it closes
     - minor
     - each branch enable reset through a synchronizer on its own clock
     - 1dd1c61
   * - R12
     - an AHB access waiting across a reset hangs, or a stale acknowledge survives
       ``rst_fab_n``
     - minor
     - four-phase handshake cleared by either reset, ERROR while the link layer is in
       reset
     - 1dd1c61
   * - R13
     - control flits join after the transmit CRC tree
     - minor
     - control flits have a small CRC tree of their own
     - 37dd61d, 1dd1c61
   * - R14
     - a header flit commits the all-data flits after it
     - minor
     - the decision reserves replay space and staged data for all of them
     - 1dd1c61
   * - R15
     - partial writes have no byte enables at the east
     - minor
     - ``m2s_rwd_be[63:0]``, from the fifth chunk of a MemWrPtl
     - 37dd61d, 1dd1c61
   * - C1
     - LLCRD outside the replay buffer lets the sequence numbers diverge, and a corrupted
       flit after an LLCRD is never replayed
     - serious
     - LLCRD is retryable and takes a sequence number, with two replay entries kept for it
     - 37dd61d, 1dd1c61
   * - C2
     - a rate switch stops ``clk_ll`` with the ports open, so a neighbour takes a flit
       twice or misses one
     - serious
     - the ports close before the mux switches, and ``phy_rate_ack`` follows the restart
     - 1dd1c61
   * - C3
     - twelve M2S credits cover only three cycles outside the pins
     - serious
     - ``RX_CREDITS`` is 24, from the whole loop with 16 cycles outside the pins
     - 37dd61d, 1dd1c61
   * - C4
     - committed all-data flits after a header flit push the first replayed flit to
       cycle 15
     - serious
     - a retry stops the packer between committed all-data flits, which resume after
       the replay
     - 1dd1c61
   * - C5
     - the first AHB access after reset completes on a stale acknowledge before
       ``clk_ll`` has run
     - serious
     - the AHB side's copy of the link reset comes from the link layer's own reset
       synchronizer
     - 1dd1c61

Coverage
--------

A bench run passes only with ``BENCH PASS``, and the bench fails any run in which a
receive latency exceeds 7 cycles, a replay latency 14, or the unacknowledged flits
reach 256. Those checks apply to every run below.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - id
     - covered by
     - seen on
   * - R1
     - ``workload``, at least 990 flits per 1000 cycles each way. Depths 2, 4 and 6 by
       ``scripts/bench/hdr_queue_depth.sh`` (Steatite-LL testbench, section Header
       queue depth)
     - CI c5f5ced. 1000 and 1000 in r17 (bench and gatesim). The depth script
       (0a8de83), one run before it was committed, gave 1000 and 1000 at each depth
   * - R2
     - four Req in one flit in ``retry``, and ``scripts/netlist/latency.sh``
     - CI c5f5ced. Latencies 4, 5, 6 and 7 in r17 (bench and gatesim) and in r17
       scripts
   * - R3
     - ``retry``, ``workload`` and ``stress`` with RETRY.Req under traffic, replayed
       flits equal to their first copies. The pipeline model, where
       ``pipeline_no_drain`` fails on a read started at the decision
     - CI c5f5ced. Replay latency 12 in r17 (bench and gatesim). Model c43fbea
   * - R4
     - ``stress`` (two seeds) with ``tx_flit_ready`` low 30% of the time and random
       replays. The pipeline model, where ``pipeline_no_hold`` fails on macros that drop
       their address
     - CI c5f5ced, r17 (bench and gatesim). Model c43fbea
   * - R5
     - ``stress`` (two seeds) with gaps in the S2M offers, and the position sweep of
       ``retry`` with three DRS per header flit, every line checked against the
       controller's
     - CI c5f5ced, r17 (bench and gatesim). r17's coverage check passes (6 of 6 items),
       with 4 of its 530 points left out as unreachable in the transmit packer
   * - R6
     - ``replay_full``, acks withheld until the DUT stops, then a request for the oldest
       flit
     - CI c5f5ced. In r17 (bench and gatesim) the DUT stopped at 255
   * - R7
     - channel widths and congestion of the first placements (record of the macro
       channels), floorplan check, and sign-off ``routing`` and ``lvs`` on the routed
       block
     - first placements, flow 01c972d on the RTL before 55debad. Floorplan check in CI
       c5f5ced and in r17 scripts. r17 has no global routing overflow (record of run
       r17), and its routing check finds no violation, short or open
   * - R8
     - ``scripts/clock/run.sh``: insertion, match of the two rate modes, skew, every
       macro a ``clk_ll`` sink
     - r17 scripts give 358.5 ps at SS in ``rate_a`` and 357.6 ps in ``rate_b``, over
       the 350 ps limit, with the modes 0.9 ps apart, skew 68.2 ps (at most 80) and
       every macro on ``clk_ll``. Pending row ``clk_ll_insertion``
   * - R9
     - ``retry``, host flits lost: a header starting an RwD, an all-data flit, and a
       header with a chunk in mid-line
     - CI c5f5ced, r17 (bench and gatesim)
   * - R10
     - sign-off ``ir`` on the routed block at TT, with the workload's power
     - r17 gives 1.10% on VDD and 1.18% on VSS, with 147.1 mW from its ``power``
       check
   * - R11
     - ``scripts/netlist/rate_switch.sh`` at four ``clk_rb`` offsets, with
       ``phy_rate_sel`` changed during ``rst_ll_n``. The four-state reset run. Sign-off
       ``crossings`` (reset released through a synchronizer on each receiving clock)
     - r17 scripts, r17 (crossings). Resets at random phases are not run (below)
   * - R12
     - ``reset_ll`` and ``reset_fab``, each reset in every cycle of an LL register read,
       and accesses from the first cycle after. ``reset_both``, and sign-off
       ``crossings``
     - CI c5f5ced, r17 (bench, gatesim and crossings)
   * - R13
     - the transmit monitor checks the CRC of every flit that leaves the block, LLCRD
       and RETRY flits included, in every run
     - CI c5f5ced, r17 (bench and gatesim)
   * - R14
     - ``replay_full`` with DRS traffic, DRS groups unbroken when the buffer fills and
       on replay
     - CI c5f5ced, r17 (bench and gatesim)
   * - R15
     - MemWrPtl in ``retry`` (25% of RwD) and ``stress`` (30%), byte enables checked at
       the east port. From 0a8de83 ``stress`` also puts them in group flits
     - CI c5f5ced, r17 (bench and gatesim)
   * - C1
     - ``retry``, the flit after an LLCRD lost in each direction. The message model,
       where ``link_no_reserve`` fails without the LLCRD entries
     - CI c5f5ced, r17 (bench and gatesim). Model c43fbea
   * - C2
     - ``rate``, switches with traffic, during a replay and a local retry, and two
       changes withdrawn. ``rate_switch.sh`` checks the ``clk_ll`` pulses and every
       flit at gate level
     - CI c5f5ced, r17 (bench and gatesim), r17 scripts
   * - C3
     - ``workload`` with a 16-cycle round trip outside the pins, and ``credits``, which
       sends exactly 24 messages per channel with the east port stalled
     - CI c5f5ced. 1000 and 1000 in r17 (bench and gatesim)
   * - C4
     - position sweep of ``retry``, RETRY.Req at all five points of a header flit and
       three all-data flits. The pipeline model passes with the bound at 12 and fails
       at 11
     - CI c5f5ced. Replay latency 12 in r17 (bench and gatesim) and in r17 scripts.
       Model c43fbea
   * - C5
     - ``reset_ll``, where an access in the first cycle after ``rst_ll_n`` ends gets
       ERROR and ID is answered, and ``reset_both``
     - CI c5f5ced, r17 (bench and gatesim)

Questions left open by the review
---------------------------------

The review left three questions to later work. The credit margin is now derived in
the specification (section Sizing ``RX_CREDITS``), which gives 24 credits per channel
for the whole loop (C3). The first synthesis showed what the receive queues cost: 75,342
cells at ``HDR_QUEUE_DEPTH`` 4, which the specification now takes as the planned size
(section Floorplan). r17's size check passes on its synthesis of 75,307 cells. The
staging channel escapes its four macros' pins on r17, whose staging banks stand one
grid step (2.16 um) apart and whose routing and LVS checks pass (R7).

Not covered
-----------

Depths 2 and 6 (R1) are run only by the depth script, outside CI, and only the
workload at each.

Insertion at SS misses its limit (R8) on r17, which has the new clock network and
the root driver of 98e0876. Its latest sink is a receive request queue register
(``u_rx/u_req_queue``). Run r18 reshapes the tree's last two levels for this and has
reached global routing only (record of run r18).

The drop (R10) was measured at TT only, in r17, which passes the 2.4% target. The
slow-voltage drop was not computed. The grid drop record's estimate of 19.5% from
OpenROAD is unexplained, and no pending row carries it.

No run applies resets at random phases of the rate clocks (R11). The rate test places
``rst_ll_n`` at fixed times and the four offsets move only ``clk_rb``, and every
netlist run is zero-delay, so the enable's timing at the ICG latch is left to static
timing. Sign-off ``slack`` passes it on r17 (setup, hold and recovery in every mode
and corner).

The protocol models (R3, R4, C1, C4) model the specification's pipeline, not the RTL,
and are not run in CI.
