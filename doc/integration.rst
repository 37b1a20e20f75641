Steatite-LL integration notes
=============================

``steatite_ll`` is one flat ASAP7 block of 193.536 x 267.840 um. Its 2,575 signal pins
sit on the west edge (the ARB/MUX and the PHY's rate handshake), the east edge (the
controller's request path) and the north edge (AHB fabric, resets and test pins), and
its supplies are 19 M7 stripes each of VDD and VSS. The south edge holds no pin. The
figures on this page come from routed run r17 (its second hold pass), which release
1.1 hands out, from its complete sign-off run, the project's scripts on its final
netlist and the hand-off views built from its database, or from the document named
beside them. The complete sign-off run of r17 gave SIGNOFF PASS. The project's clock
scripts still fail on the ``clk_ll`` insertion (section Clocks), so the block is not
signed off in the requirements' sense.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - period
     - modes
     - use
   * - ``clk_ra``
     - west
     - 888.9 ps
     - all three
     - rate-A branch of the mux, ``clk_ll`` in ``rate_a``
   * - ``clk_rb``
     - west
     - 1777.8 ps
     - all three
     - rate-B branch of the mux, ``clk_ll`` in ``rate_b``
   * - ``clk_fab``
     - north
     - 1250 ps, asynchronous to the rate clocks
     - ``rate_a``, ``rate_b``
     - AHB slave (in ``scan_shift`` it reaches no register)
   * - ``clk_scan``
     - north
     - 10 ns
     - ``scan_shift``
     - every scan flop

``clk_ll`` is made inside the block, at the test mux behind the glitch-free rate mux,
and clocks every link-layer flop and all nine macros. Both rate clocks must run in
every mode and while ``rst_ll_n`` is low, because the mux's synchronizers and its
branch reset synchronizers run on them (the specification, sections Clocks and Resets).

The constraints assume that the top's tree ends in an LVT BUFx8
(``BUFx8_ASAP7_75t_L``) at each of the four clock pins, and that a
``BUFx2_ASAP7_75t_R`` drives every other input. Insertion delay is counted from the
pin. The outside driver's own delay, and the source latency up to the pin, belong to the
top.

The table gives the insertion delay that r17's hand-off models carry
(``min_clock_tree_path`` and ``max_clock_tree_path``, rising edge at the pin, in ps).
The maximum from the selected rate pin is the latest ``clk_ll`` sink. The minimum is the
earliest sink on that pin, which is one of the mux's own synchronizers beside it, not a
``clk_ll`` sink. A rate pin that is not selected reaches only those synchronizers. The
models take an ideal edge at each clock pin.

.. list-table:: Insertion delay, r17 hand-off models, min / max in ps
   :header-rows: 1

   * - mode
     - corner
     - ``clk_ra``
     - ``clk_rb``
     - ``clk_fab``
     - ``clk_scan``
   * - ``rate_a``
     - SS
     - 17.1 / 368.1
     - 17.1 / 18.8
     - 323.8 / 341.9
     -
   * - ``rate_a``
     - TT
     - 13.4 / 304.1
     - 13.5 / 14.6
     - 237.7 / 250.5
     -
   * - ``rate_a``
     - FF
     - 11.3 / 272.6
     - 11.4 / 12.3
     - 187.6 / 197.8
     -
   * - ``rate_b``
     - SS
     - 17.1 / 19.0
     - 17.1 / 367.7
     - 323.8 / 341.9
     -
   * - ``rate_b``
     - TT
     - 13.4 / 14.8
     - 13.5 / 303.8
     - 237.7 / 250.5
     -
   * - ``rate_b``
     - FF
     - 11.3 / 12.4
     - 11.4 / 272.3
     - 187.6 / 197.8
     -
   * - ``scan_shift``
     - SS
     - 17.1 / 19.0
     - 17.1 / 18.8
     -
     - 345.0 / 433.5
   * - ``scan_shift``
     - TT
     - 13.4 / 14.8
     - 13.5 / 14.6
     -
     - 268.8 / 347.9
   * - ``scan_shift``
     - FF
     - 11.3 / 12.4
     - 11.4 / 12.3
     -
     - 210.6 / 305.6

The project's clock scripts on r17's final database, with the flow's extracted
parasitics, measured a ``clk_ll`` insertion of 358.5 ps at SS in ``rate_a`` (357.6 ps
in ``rate_b``), 295.6 ps at TT and 264.4 ps at FF, each the latest sink's nominal
arrival (the mean of its early and late arrival, with the driving cell's own delay
taken off). With the constraints' late derate the latest SS arrival is 388.7 ps. The
models' maximum lies between the two, since they take an ideal edge at the pin and
their own extraction. The ``clk_ll`` skew is 68.2 ps at SS, and the two rate modes are
0.9 ps apart.

The specification (section Insertion budget) asks for at most 350 ps of ``clk_ll``
insertion from either rate pin at SS, with the two modes within 20 ps, and the
requirements (section Targets) for at most 80 ps of skew on ``clk_ll`` and
``clk_fab``. Run r17 meets the skew and the mode match, and misses the insertion limit
by 8.5 ps at SS. The latest sinks are receive-queue registers under leaf buffers 85 to
101 um from their level-4 buffer, and the item stays open. A top that balances to the
block should use the models' figures.

Port timing
-----------

Each interface gets a share of its clock period outside the block. The outside delay is
rounded up to 0.1 ps and is counted from the mean arrival of that clock at the block's
registers, so the neighbours balance their clocks to that arrival. The minimum delay is
0 on every port. An input must therefore not change before the mean arrival of our
clock, and our outputs hold their value until then. Every output is loaded with 4.0 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - outside
     - outside delay, ``rate_a`` / ``rate_b``
   * - west
     - ``rx_flit_data``, ``rx_flit_valid``, ``tx_flit_ready``
     - ``tx_flit_data``, ``tx_flit_valid``, ``phy_rate_ack``
     - ``clk_ll``
     - 55%
     - 488.9 / 977.8 ps
   * - east
     - ``m2s_*_ready``, ``s2m_*_valid``, ``s2m_*_hdr``, ``s2m_drs_data``
     - ``m2s_*_valid``, ``m2s_*_hdr``, ``m2s_rwd_data``, ``m2s_rwd_be``, ``s2m_*_ready``
     - ``clk_ll``
     - 60%
     - 533.4 / 1066.7 ps
   * - AHB, north
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ``clk_fab``
     - 45%
     - 562.5 ps in both
   * - scan, north
     - ``scan_in``
     - ``scan_out``
     - ``clk_scan``
     - 50%
     - 5000 ps in ``scan_shift``

In ``scan_shift`` the west, east and AHB ports are timed against ``clk_scan`` with the
same shares (5500, 6000 and 4500 ps). In the rate modes the scan ports also get half of
their chain's clock period, ``clk_fab`` for the last chain and ``clk_ll`` for the others.
In the complete sign-off run of r17 every input and output meets its budget in every
mode and corner. The least setup margin at a port is 1.3 ps at SS in ``rate_a``
(``rx_flit_data[478]`` into the receive front end), and the least at an output is
3.1 ps (``m2s_rwd_data[102]``).

``phy_rate_sel``, ``rst_ll_n`` and ``rst_fab_n`` are asynchronous. The constraints bound
each of them to its registers at 888.9 ps from the pin, one rate-A period, with no hold
check. ``test_mode`` and ``scan_en`` are fixed in every mode (0 in the rate modes, 1 in
``scan_shift``), so they may change only while every clock is stopped. No capture mode
is timed.

Pin order
---------

The flow places the pins by group after the first global placement, on M4 and M6 on
the west and east edges and on M5 and M7 on the north edge. Each group gets a region of
its edge, and the placer chooses the positions inside it. On the west edge the transmit
group starts above the replay macros, the rate clocks and their handshake come next, and
the receive group takes the rest. The flit groups share the west edge by pin count, as
``s2m_*`` and ``m2s_*`` share the east edge. ``clk_scan``, ``test_mode`` and
``rst_ll_n`` take the west end of the north edge, next to the clock root cells. From
run r15 on (commit 03c94bb), every east pin beside the east staging macros stands on
M6 alone, so that its net can pass over the macros, which
block M1 to M4 (runs/pins-m6.rst); the top's routing to those pins comes down from M6.
The spans below are r17's, from ``steatite_ll_pins.txt``, which lists every pin with its
side, layer and centre, clockwise from the north-west corner. The scan and AHB pins
share one region, so their spans overlap.

.. list-table::
   :header-rows: 1

   * - side
     - group
     - pins
     - span along the edge in r17 (um)
     - layers
   * - west
     - ``tx_flit_*``
     - 530
     - y 88.3 to 117.4
     - M4, M6
   * - west
     - ``clk_rb``, ``phy_rate_ack``, ``phy_rate_sel``, ``clk_ra``
     - 4
     - y 174.9 to 175.2
     - M4
   * - west
     - ``rx_flit_*``
     - 529
     - y 179.2 to 244.0
     - M4, M6
   * - east
     - ``s2m_*``
     - 586
     - y 79.0 to 129.4
     - M4, M6
   * - east
     - ``m2s_*``
     - 754
     - y 129.5 to 264.7
     - M4, M6
   * - north
     - ``clk_scan``, ``rst_ll_n``, ``test_mode``
     - 3
     - x 12.7 to 12.9
     - M5
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 81
     - x 13.1 to 182.7
     - M5, M7
   * - north
     - ``clk_fab``, ``rst_fab_n``, ``ahb_*``
     - 88
     - x 13.0 to 191.3
     - M5, M7

What the top must hold
----------------------

The link below us must never drop a flit silently. Sequence numbers are implicit, so a
lost retryable flit would make the next one be taken in its place. The ARB/MUX and the
PHY must deliver a damaged or lost flit as a flit with a bad CRC (the specification,
section Retry).

The outside credit round trip, from a flit at our west pins through the ARB/MUX, the
PHY, the link and the host's link layer and back to our west pins, must be at most 16
``clk_ll`` cycles (18 ns at rate A). ``RX_CREDITS`` (24) is sized from the whole loop
of about 28 cycles and leaves five cycles of margin in it (the specification, section
Sizing ``RX_CREDITS``). A longer round trip lowers the M2S message rate below the
workload's.

Rate switch
~~~~~~~~~~~

``phy_rate_sel`` selects rate B when high. When it changes, the block closes its ports
(``tx_flit_valid``, ``m2s_req_valid``, ``m2s_rwd_valid``, ``s2m_ndr_ready`` and
``s2m_drs_ready`` go low and the transmit pipeline holds), waits 8 cycles for the
receive pipeline to drain, and moves the mux select. ``clk_ll`` stops for about 7.5 ns
on a switch to rate A and about 9.3 ns to rate B, then restarts on the new rate clock.
Four cycles after the new branch's enable has been seen, ``phy_rate_ack`` takes the new
value and the ports open again, about 35 ns after the change. No flit is lost or
repeated. The switch places these rules on the PHY and the ARB/MUX (the specification,
section Rate switch):

* Once the PHY changes ``phy_rate_sel``, it holds the new value until ``phy_rate_ack``
  equals it, because a one-bit acknowledge cannot tell a change back from a completed
  switch.
* Every level of ``phy_rate_sel`` lasts at least one ``clk_rb`` period (1777.8 ps).
* From the change until ``phy_rate_ack`` equals it, the ARB/MUX sends no receive flit
  and ignores the transmit port.
* Both rate clocks run throughout.

If ``phy_rate_sel`` returns before the mux select has moved, against the first rule,
the ports reopen with no switch. The testbench covers that case.

Resets
~~~~~~

Both resets are asserted asynchronously and released through synchronizers inside the
block. Either may come alone, at any time, or both together.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clocks that must run while it is low
   * - ``rst_ll_n``
     - 16 ns
     - ``clk_ra``, ``clk_rb`` and ``clk_fab``
   * - ``rst_fab_n``
     - 8 ns
     - ``clk_fab``

The 16 ns cover two ``clk_rb`` edges for the mux's branch reset synchronizers, two
``clk_fab`` edges for the AHB side, and one ``clk_rb`` period of margin. After
``rst_ll_n`` rises, the first ``clk_ll`` edge comes 7.1 to 8.0 ns later at rate A and
8.9 to 10.7 ns later at rate B, and the link layer leaves reset two edges after that. The
block takes receive flits at the latest from the 12th rising edge of ``clk_ra`` (rate A)
or the 9th of ``clk_rb`` (rate B) after ``rst_ll_n`` rises, and the ARB/MUX sends none
before. An AHB access to a link-layer register ends with ERROR while the link layer is
in reset. ``rst_fab_n`` may come while ``clk_ll`` is stopped for a rate switch. The
link-layer side of the register handshake then clears a few edges after the restart.

The host's link layer must be reset with ours and leave reset with it, since both ends
start at sequence 0. ``phy_rate_sel`` may change while ``rst_ll_n`` is low, and the link
comes up at the rate it then selects. From the release of ``rst_ll_n`` until 16
``clk_ll`` cycles after the link layer leaves reset it must not change, because the mux
select passes from the pin to the rate controller in that time. The testbench changes it
in reset at the latest 13 ns before the release.

Power
-----

Power was measured in the complete sign-off run of r17, at TT in ``rate_a``, with the
activity of the testbench's workload on the final netlist and its extracted
parasitics. ``rate_b`` and ``scan_shift`` were not measured, and neither were SS and
FF. The parts below add up that run's table of instance power, with its clock list
for the clock network.

.. list-table:: Power at TT, ``rate_a``, workload, complete sign-off run of r17
   :header-rows: 1

   * - part
     - mW
   * - clock network
     - 17.8
   * - sequential cells
     - 22.3
   * - combinational cells
     - 27.8
   * - macros, from their Liberty views
     - 29.2
   * - macros, fixed figures (6 mW per replay macro, 5 mW per staging macro, the requirements, section Targets)
     - 50.0
   * - total
     - 147.1

The macros' 79.2 mW are an estimate. In the same run the static drop was 1.10% on VDD
and 1.18% on VSS, with ideal supplies on the M7 stripes. The requirements' limit of 3%
per rail is shared with the level above, whose grid drop adds to ours.

Figures on the SRAMs' typical views
-----------------------------------

The replay macros (``fakeram_256x128``) and the staging macros (``fakeram7_64x256``)
come with a typical Liberty view only. The constraints use it at every corner and
derate its cell delays by 10% both ways. These figures rest on it and are estimates:

* every SS and FF slack on a path that starts or ends at a macro, in the sign-off of r17
  and in the hand-off models
* the SS and FF insertion delay to the nine macro clock pins, which load the tree with
  the typical view's 25 fF
* the macros' share of the power, and the static drop computed from it

Hand-off views
--------------

``make handoff HANDOFF_DIR=DIR`` builds the views from the database and GDS that
sign-off reads, and then checks them against each other and against the sign-off files.
The table is that of the views built on run r17's database.

.. list-table::
   :header-rows: 1

   * - file
     - built by
     - checks
   * - ``steatite_ll.gds``
     - copy of the sign-off GDS
     - the same bytes as the sign-off GDS, reads in KLayout with top cell ``steatite_ll``, 193.536 x 267.840 um
   * - ``steatite_ll.v``
     - ``write_verilog`` without the physical-only cells
     - equals the flow's final netlist, links with the TT libraries (2,575 ports, 93,244 instances)
   * - ``steatite_ll_pg.v``
     - ``write_verilog -include_pwr_gnd``
     - adds exactly the ports VDD and VSS, and is the only netlist that connects cell supplies
   * - ``steatite_ll_typical.spef``
     - ``extract_parasitics`` with the kit's one set of rules, which serves SS, TT and FF
     - every loaded driver of ``steatite_ll.v`` annotated
   * - ``steatite_ll.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - size equals the die, 2,575 signal pins that match the netlist's ports plus VDD and VSS, obstructions on M1 to M7
   * - ``steatite_ll_pins.txt``
     - read from the database, one row per port (name, side, layer, centre x and y in um)
     - every port once, each on a side and on its LEF layer, die size equal to the LEF's
   * - ``steatite_ll_{rate_a,rate_b,scan_shift}.sdc``
     - the mode's SDC written flat by ``write_sdc`` at TT, ``clk_ll`` folded onto its rate pin
     - every clock on a port, and on ``steatite_ll.v`` every endpoint's slack within 0.05 ps of the committed SDC's on the database, with no endpoint left unconstrained
   * - ``steatite_ll_{SS,TT,FF}_{mode}.lib``
     - ``write_timing_model``, one session per corner and mode, from the flat SDC without ``set_driving_cell``
     - a pin for every port, setup and hold arcs at every input with a budget, a delay arc at every output with a budget, the insertion delay of each clock that times a port, falling from SS to TT to FF
   * - ``steatite_ll_{SS,TT,FF}.lib``
     - the three mode models merged under a Liberty ``mode_definition``
     - each mode's arcs, tagged with the mode, equal those of its own model

The views of release 1.1 were built from r17's final database with the scripts of
commit c5f5ced (``make handoff``, four jobs, 10.4 minutes beside the sign-off run).
Every check passed, 102 in all with none failed, the three read-back sessions among
them. Their SDCs set ``BUFx8_ASAP7_75t_L`` at the four clock pins. The insertion delays
in the table above are those of these models. The views of release 1.0 came from run
r5's database.
