Run r15c: run r15's routed database through the repair ECO stage
=================================================================

Flow of commit 767c64d up to the swap stage is that of run r15 (the
commits after r15's build change no stage before it but the floorplan's
staging gap, which run r15c does not take: its floorplan, placement, trees,
routing and swap are r15's, byte for byte). The new stage ``fix`` (commits
f8191a0 and 367cfeb, flow/eco_fix_plan.tcl and flow/eco_fix.tcl) and the final
stage ran on a copy of r15's folder, in a worktree at /var/cache/steatite/fixwt
(``make -o .../swapped.odb final``), and the sign-off command and the project's
scripts ran there as ``make signoff`` runs them after ``make final``
(/var/cache/steatite/so_r15c.sh, -j 10). RTL 55debad.

Layout: ``run-r15c-routed.png``.

The stage
---------

Sign-off of run r15 left setup short on 12 east outputs (-14.5 ps, all from
``u_rx/u_req_queue/copy[1].u_select``), one ``scan_shift`` hold endpoint at
-2.5 ps (from ``scan_in[27]``), 4 pins over the slew limit (336 ps against
320), and the project's clock scripts read 355.5 ps of ``clk_ll`` insertion at
SS against 350. Each is fixed at its cause, on the routed database, by a
scripted stage that plans from the timer and edits only what the plan names:

- Plans (``build/steatite_ll/fix/*.plan``), each in a session with one corner
  and one mode, against the swap stage's extracted parasitics: SS ``rate_a``
  (setup misses within 10 ps and the registers that launch them, pins within
  92% of the slew limit, ``clk_ll`` sinks later than 347 ps and their tree leaf
  buffers), FF ``rate_a`` and FF ``scan_shift`` (hold endpoints within 8 ps on
  paths from ports and within 2 ps elsewhere, and the hold slack from the
  registers that the SS plan would move).
- ``early``: a register on a setup miss whose clock pin hangs on a leaf stage
  buffer takes its clock from the stage's input, when the setup into it keeps
  10 ps after the stage's delay and the hold from it keeps 8 ps at FF in both
  modes.
- ``drive``: a BUFx4f beside the driver of a net with a slow pin (beside the
  port for an input).
- ``split``: a twin of a late tree leaf buffer on the same input takes the half
  of its loads beyond their median, when the hold from the registers under it
  to registers under no split leaf keeps 2 ps after half the leaf's FF delay.
- ``hold``: a delay cell (HB1xp67, or BUFx2 where setup is short) ahead of the
  endpoint pin, when its setup slack at SS under the flow SDC allows.
- The new cells are placed with every other cell locked and two sites of
  padding; the changed nets lose their wires; global routing runs
  incrementally and the router runs on the whole database.

What the stage did (``5_5_fix.log``)::

    eco_fix: early u_rx/u_req_queue/copy[1].u_select/select$_SDFFE_PN0P_ from clk_ll_stage_252_clk to clknet_leaf_124_clk_ll_root_clk (setup into it 49.0 ps less the stage's 38.8 ps, hold from it 35.9 ps less 22.9 ps at FF, hold from it 85.0 ps less 22.9 ps at FF)
    eco_fix: 1 registers clocked one stage earlier
    eco_fix: 6 nets driven by a new buffer
    eco_fix: split clkbuf_leaf_182_clk_ll_root_clk (356.2 ps): eco_fix_split_0 takes 8 of 16 loads, at 99.72,30.88
    eco_fix: split clkbuf_leaf_183_clk_ll_root_clk (356.0 ps): eco_fix_split_1 takes 8 of 16 loads, at 99.36,60.14
    eco_fix: split clkbuf_leaf_197_clk_ll_root_clk (347.4 ps): eco_fix_split_2 takes 6 of 11 loads, at 93.07,61.42
    eco_fix: 11 delay cells
    eco_fix: 43 nets to route again, 20 cells added

Four more registers on setup misses in the flow's view (request and RwD
queue select copies 16, 19, 11 and 8, -3.9 to +6.8 ps) were left, each with
the reason in the log: the hold from them, or the setup into them, would not
keep its margin. Sign-off had passed them on run r15.

The router's first attempt stopped after 8 minutes on a pin that the stage did
not touch::

    [ERROR DRT-1231] Pin u_rx\/u_rwd_queue\/entry\[9\].data\[479\]$_DFF_P_/SE does not have access point

The stage then unroutes that pin's net (``net19404``, a scan-enable net of 47
pins) and runs the router again, which passed. Its rounds went 322, 30, 26 and
then 2 markers for the remaining 17 rounds: the two at the upper staging
macros' ``rdata[0]`` that r15 had (``5_5_fix_drc.rpt``); the ECO added none.

Times on this machine: plans 4 min (SS, then both FF side by side), the
editing and routing session 39 min (the router's second attempt 24.5 min on 12
threads, 44.9 GB peak), the final stage 7 min.

Sign-off
--------

``signoff run signoff/steatite_ll.toml -j 10 --record`` from 21:30 to 22:50 (1 h
20 min), then ``scripts/own_checks.sh`` (14 min); the files' hashes before and
after the run are equal. The lock check says N/A there (the worktree has no
``../shared``); ``signoff lock`` in the project folder gives LOCK PASS. The run
used the pending rows of r15, so the electrical row, under which nothing failed
any more, made its verdict FAIL::

    SIGNOFF FAIL steatite_ll (not signed off): 24 passed; failed: electrical; open: routing, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed: size, structure, placement, grid, design, crossings, LVS, equiv, bench,
parasitics, corners, power (146.9 mW at TT in the workload), coverage, rtl,
macros, drop (1.23% VDD, 1.30% VSS), gate simulation (24 of 24), DRC (3 of 3),
mutants, exceptions, constrained, clocks, sdc, goals. Electrical: every pin
within its slew, capacitance and fanout limits (r15: 4 slew pins).

Slack (worst path per kind, mode and corner; ns)::

    output_setup/rate_a/SS fail -0.004305  u_rx/u_rwd_queue/copy[16].u_select/select$_SDFFE_PN0P_/QN to m2s_rwd_data[317]; 7 of 1358 endpoints miss, by 0.02061 ns in all
    setup/rate_a/SS        pass  0.013088  m2s_req_ready to u_rx/u_req_queue/copy[1].u_select/select$_SDFFE_PN0P_/D
    hold/rate_a/FF         fail -0.006287  u_replay/ram[0].u_decode/held_data[28]$_DFF_P_/QN to u_replay/ram[2].u_decode/held_data[56]$_DFF_P_/SI
    hold/rate_b/FF         fail -0.006287  (the same path)
    hold/scan_shift/FF     fail -0.010016  scan_in[6] to u_replay/ram[3].u_decode/held_data[116]$_DFF_P_/SI
    hold/scan_shift/SS     pass  0.01141   scan_in[15] to u_packer/dec_data$_DFF_P_/SI
    output_setup/rate_a/TT pass  0.056239; FF 0.089128; rate_b SS 0.3246

- The 12 outputs of r15 from request select copy 1 pass: the register now
  takes its clock one stage earlier (the stage's delay was 38.8 ps at SS in the
  plan's view), and the setup into it reads +13.1 ps (the plan had +10.2).
- The 7 outputs that now miss come from RwD select copies 16 and 19, which the
  stage left because the hold from them would not keep its margin; r15's
  sign-off passed them. Their output budget counts from the register nearest the
  mean clock arrival, which moved from ``u_rx/u_rwd_queue/entry[17].data[470]``
  (r15) to ``entry[12].data[419]`` (r15c), 2.2 ps earlier at SS.
- r15's scan_shift miss (``scan_in[27]``, -2.5 ps) passes with its delay cell.
- The new hold misses at FF (11 endpoints in each mode, replay decode and
  transmit registers) come from the leaf twins. The two worst paths capture
  under clkbuf_leaf_198 (97 ps at FF) and clkbuf_leaf_183 (87 ps at FF), two
  leaves of ``clkbuf_4_1__f_clk_ll_root_clk``, whose net took the three twins
  (8 to 11 loads, 39.6 to 58.8 fF) and was routed again. The other nine paths
  were not read one by one.

Routing: the same two M4 spacing markers as r15, at the upper staging macros'
``rdata[0]`` (fixed in the floorplan for run r17, not in this database).

The project's scripts: four-state reset, scan flush, rate switch, latency and
floorplan rules pass; skew 71.0 ps at SS (r15: 67.2), SLVT 11.52% of 92,605
standard cells; insertion fails, 359.2 ps at SS in ``rate_a`` (r15: 355.5),
298.7 at TT, 269.9 at FF, modes 0.8 ps apart: the twins made the transmit
registers later, not earlier.

Outcome
-------

The early clock, the drivers and the delay cells did what they were planned
for; the twins did harm, and 7db140b takes them out of the stage. The stage
without them has not run end to end yet: run r17 takes it from detailed
routing.
