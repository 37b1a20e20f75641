Placement 6: the single replay macro west, a channel above the field, setup repair after placement
====================================================================================================

Same RTL and synthesized netlist as placement 5 (55debad, 75,351 cells); commits b0d1dc8
and baedbec change only the floorplan and the placement stage:

* The single replay macro stands at the west end of the field, so that no channel's mouth
  lies under the staging block. In placement 5 the single stood at the east end, and its
  channel's mouth lay under the staging block's west column; the floorplan check then
  still passed, since it only looked for a soft blockage there. It now wants every mouth
  open (no macro over its blockage), and failed on placement 5's database and on a new
  bad input (``tests/cases/fpcheck_covered_mouth.tcl``) before passing here.
* A channel 25.056 um high between the field and the staging block, for the 677 nets that
  joined cells east of the field to cells west of the staging block in placement 5
  (counted on its placed database), on three quarters of the M4 and M6 tracks.
* Setup repair at ideal clocks after detailed placement (``flow/place_repair.tcl``), on
  four pinned threads.

Global placement took 24.5 minutes on four threads, beside the router of placement 5.
The floorplan check and ``signoff run --early`` passed on the placed database
(early: lock, placement, exceptions, constrained and sdc; SIGNOFF PARTIAL).

.. image:: placement-6.png

.. image:: placement-6-rudy.png

.. code-block:: text

   Before setup repair:
   worst slack max -77.07
   tns max -5627.09
   [INFO RSZ-0051] Resized 315 instances: 61 up, 0 up match, 0 down, 254 VT
   After setup repair and legalization:
   worst slack max -0.54
   tns max -0.57

The repair resized 315 cells (254 of them a Vt swap), inserted one buffer and cloned one
cell. The clock tree and its setup repair (same scripts as placement 5) then gave -126.35
ps before and -46.09 ps after, TNS -1.26 ns, at placement parasitics.

Global routing (``flow/grt.tcl``, overflow allowed, no repair) moved the overflow rather
than removing it:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              903194        383712           42.48%             3 /  0 /  4
   M3             1330231        692633           52.07%             0 /  6 / 355
   M4             1021725        398965           39.05%             3 /  0 / 24
   M5             1108021        325173           29.35%             0 /  4 / 196
   M6              843446        207307           24.58%             3 /  0 / 72
   M7              847752         89578           10.57%             0 /  3 / 137
   Total          6054369       2097368           34.64%             9 / 13 / 788
   worst slack max -180.29
   tns max -19658.19

The corner of the field and the staging block is clear now. Of the 788, 704 lie in the
10 um squares at x 140 to 160 um, y 110 to 120 um: the lower mouth of the staging
block's central channel, on the vertical layers, with the macros' rdata and wdata nets
as the most frequent sources. The central channel was sized from its content alone (12.5
um), on the expectation that the staging nets cross the macros on M6; they run out along
the channel instead, as the replay slices' do. Placement 7 sizes it by the replay
channels' rule.

The worst path at global routing ends at the staging port register: its input buffer
drives 59 fF of wire (slew 383 ps, 290 ps on the wire), which repair_design had not seen
at placement lengths. The next global routing step repairs slew, load and setup with the
routed lengths.

.. code-block:: text

   Startpoint: s2m_drs_data[163] (input port clocked by clk_ll)
   Endpoint: u_staging/port_line[163]$_DFF_P_
     1    1.3   15.6    5.2 1252.7 ^ s2m_drs_data[163] (in)
     1   59.3  383.0   70.4 1323.1 ^ input781/Y (BUFx2_ASAP7_75t_L)
               886.8  289.9 1612.9 ^ u_staging/port_line[163]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -180.3   slack (VIOLATED)

Hold was not repaired (as in placement 5), and the run was not routed further.
