// The bench's rate test on a netlist, with the rate clocks driven here and clk_ll watched
module rate_switch_tb;
    timeunit 1ps;
    timeprecision 1fs;

    localparam real PERIOD_A  = 888.9;
    localparam real PERIOD_B  = 1777.8;
    localparam real MIN_PULSE = 444.0;
    localparam int  SWITCHES  = 14;

    steatite_ll_tb bench ();

    // Rate clocks
    // We drive both rate clocks in place of the bench's, so that they run at exactly
    // their nominal periods with clk_rb at a chosen offset to clk_ra.
    real  rb_offset = 311.7;
    logic clk_ra = 0;
    logic clk_rb = 0;

    initial begin
        void'($value$plusargs("rb_offset_ps=%f", rb_offset));
        force bench.clk_ra = clk_ra;
        force bench.clk_rb = clk_rb;
        $display("rate_switch: clk_ra %0.1f ps, clk_rb %0.1f ps, first clk_rb edge %0.1f ps after the first clk_ra edge",
                 PERIOD_A, PERIOD_B, rb_offset);
        fork
            forever #(PERIOD_A / 2.0) clk_ra = !clk_ra;
            begin
                #(PERIOD_A / 2.0 + rb_offset);
                clk_rb = 1;
                forever #(PERIOD_B / 2.0) clk_rb = !clk_rb;
            end
        join_none
    end

    int failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("rate_switch: FAIL at %0.1f ns: %s", $realtime / 1000.0, text);
    endfunction

    // Pulse widths at the output pin of the test mux, the root of clk_ll
    wire clk_root = bench.dut.\u_clock_mux/u_test_mux_ll .Y;

    realtime last_edge = -1.0;
    realtime last_rise = -1.0;
    realtime last_period = 0.0;
    realtime shortest_high = 1.0e12;
    realtime shortest_low = 1.0e12;
    realtime last_stop = 0.0;
    realtime judged_from = -1.0;
    longint  rising_edges = 0;
    longint  falling_edges = 0;
    int      short_pulses = 0;
    int      broken_pulses = 0;
    int      power_up_pulses = 0;
    bit      judged = 0;

    // The flops start random, so until the first rst_ll_n has closed both branches each
    // branch may pass one pulse from its power-up state. Pulses before clk_ll is seen
    // stopped in that reset are listed but not judged; every later one is.
    initial begin
        @(negedge bench.rst_ll_n);
        while (!judged && !bench.rst_ll_n) begin
            #(100.0);
            if (!clk_root && (last_edge < 0.0 || $realtime - last_edge > 2.0 * PERIOD_B)) begin
                judged = 1;
                judged_from = $realtime;
            end
        end
        if (!judged)
            fail("clk_ll did not stop during the first rst_ll_n");
    end

    // At zero delay a whole pulse is exactly half a rate clock period; a low time longer
    // than two clk_rb periods is a stop
    function automatic bit whole(realtime width);
        return (width > PERIOD_A / 2.0 - 1.0 && width < PERIOD_A / 2.0 + 1.0)
            || (width > PERIOD_B / 2.0 - 1.0 && width < PERIOD_B / 2.0 + 1.0);
    endfunction

    always @(clk_root) begin
        realtime now;
        realtime width;
        string   level;
        now = $realtime;
        level = clk_root ? "low" : "high";
        if (last_edge >= 0.0) begin
            width = now - last_edge;
            if (!judged) begin
                if (width < MIN_PULSE) begin
                    power_up_pulses++;
                    $display("rate_switch: power-up %s pulse of %0.1f ps at %0.1f ns, before the first reset closed the mux",
                             level, width, now / 1000.0);
                end
            end else begin
                if (clk_root) begin
                    if (width < shortest_low)
                        shortest_low = width;
                    if (width > 2.0 * PERIOD_B)
                        last_stop = width;
                end else if (width < shortest_high)
                    shortest_high = width;
                if (width < MIN_PULSE) begin
                    short_pulses++;
                    if (short_pulses <= 10)
                        fail($sformatf("clk_ll %s pulse of %0.1f ps", level, width));
                end else if (!whole(width) && (!clk_root || width <= 2.0 * PERIOD_B)) begin
                    broken_pulses++;
                    if (broken_pulses <= 10)
                        fail($sformatf("clk_ll %s pulse of %0.1f ps is no half period of a rate clock", level, width));
                end
            end
        end
        if (clk_root) begin
            rising_edges++;
            if (last_rise >= 0.0)
                last_period = now - last_rise;
            last_rise = now;
        end else
            falling_edges++;
        last_edge = now;
    end

    // Switches: a change of phy_rate_sel outside reset, done when phy_rate_ack follows.
    // A change taken back before that is counted apart, since the mux must not move.
    int      switches = 0;
    int      withdrawn = 0;
    bit      pending = 0;
    bit      target = 0;
    realtime switch_start = 0.0;
    longint  edges_at_change = 0;

    always @(bench.phy_rate_sel) begin
        if (bench.rst_ll_n && !bench.ll_in_reset) begin
            $display("rate_switch: phy_rate_sel to %0d at %0.1f ns, in flight: %0d flits to the DUT, %0d from it, %0d M2S and %0d S2M messages inside",
                     bench.phy_rate_sel, $realtime / 1000.0, bench.rx_line.size(), bench.tx_line.size(),
                     bench.shadow.expected_req.size() + bench.shadow.expected_rwd.size(),
                     bench.host.expected_ndr.size() + bench.host.expected_drs.size());
            if (pending) begin
                pending = 0;
                withdrawn++;
                $display("rate_switch: change taken back after %0.1f ns, clk_ll ran %0d cycles meanwhile",
                         ($realtime - switch_start) / 1000.0, rising_edges - edges_at_change);
            end else begin
                pending = 1;
                target = bench.phy_rate_sel;
                switch_start = $realtime;
                edges_at_change = rising_edges;
                if (bench.rx_line.size() == 0 || bench.tx_line.size() == 0)
                    fail("a direction has no flit in flight at the change");
            end
        end
    end

    always @(bench.phy_rate_ack) begin
        realtime expected;
        if (pending && bench.rst_ll_n && bench.phy_rate_ack == target) begin
            expected = target ? PERIOD_B : PERIOD_A;
            pending = 0;
            switches++;
            $display("rate_switch: switch %0d done, phy_rate_ack after %0.1f ns, clk_ll stopped %0.1f ns, period now %0.1f ps",
                     switches, ($realtime - switch_start) / 1000.0, last_stop / 1000.0, last_period);
            if (last_period < expected - 1.0 || last_period > expected + 1.0)
                fail($sformatf("clk_ll period %0.1f ps after switch %0d, expected %0.1f ps", last_period, switches, expected));
            if (target != (switches % 2 == 1))
                fail($sformatf("switch %0d went to rate %s, the run alternates A to B to A", switches, target ? "B" : "A"));
        end
    end

    // Port transfers, sampled where the bench samples
    longint rx_flits = 0;
    longint tx_flits = 0;
    longint req_taken = 0;
    longint rwd_taken = 0;
    longint ndr_taken = 0;
    longint drs_taken = 0;

    always @(bench.cycle_done) begin
        if (bench.judge && bench.models_on && !bench.ll_in_reset && !bench.random_inputs) begin
            rx_flits += longint'(bench.rx_flit_valid);
            tx_flits += longint'(bench.tx_flit_valid && bench.tx_flit_ready);
            req_taken += longint'(bench.m2s_req_valid && bench.m2s_req_ready);
            rwd_taken += longint'(bench.m2s_rwd_valid && bench.m2s_rwd_ready);
            ndr_taken += longint'(bench.s2m_ndr_valid && bench.s2m_ndr_ready);
            drs_taken += longint'(bench.s2m_drs_valid && bench.s2m_drs_ready);
        end
    end

    // Counts at the quiet link after the switches, taken before the next rst_ll_n resets the models.
    // rst_ll_n and the model reset change in one bench function, so a cycle that still sees
    // rst_ll_n high sees the counts of the switch section.
    typedef struct {
        longint rx_flits;
        longint tx_flits;
        longint host_sent;
        longint dut_accepted;
        longint dut_sent;
        longint dut_replayed;
        longint host_accepted;
        longint req_placed;
        longint req_taken;
        longint rwd_placed;
        longint rwd_taken;
        longint ndr_taken;
        longint ndr_received;
        longint drs_taken;
        longint drs_received;
    } counts_t;

    counts_t section;
    bit      section_done = 0;

    always @(bench.cycle_done) begin
        if (!section_done && switches == SWITCHES && bench.rst_ll_n && !bench.ll_in_reset) begin
            section.rx_flits = rx_flits;
            section.tx_flits = tx_flits;
            section.host_sent = bench.host.next_number;
            section.dut_accepted = bench.shadow.accepted;
            section.dut_sent = bench.monitor.next_number;
            section.dut_replayed = bench.monitor.replayed;
            section.host_accepted = bench.host.accepted;
            section.req_placed = bench.host.req_placed;
            section.req_taken = req_taken;
            section.rwd_placed = bench.host.rwd_placed;
            section.rwd_taken = rwd_taken;
            section.ndr_taken = ndr_taken;
            section.ndr_received = bench.host.ndr_received;
            section.drs_taken = drs_taken;
            section.drs_received = bench.host.drs_received;
        end
    end

    always @(negedge bench.rst_ll_n)
        if (switches == SWITCHES)
            section_done = 1;

    final begin
        $display("rate_switch: switches %0d", switches);
        $display("rate_switch: changes taken back %0d", withdrawn);
        $display("rate_switch: clk_ll edges %0d rising, %0d falling, judged from %0.1f ns", rising_edges, falling_edges,
                 judged_from / 1000.0);
        $display("rate_switch: power_up_pulses %0d", power_up_pulses);
        $display("rate_switch: shortest_high_ps %0.3f", shortest_high);
        $display("rate_switch: shortest_low_ps %0.3f", shortest_low);
        $display("rate_switch: short_pulses %0d", short_pulses);
        $display("rate_switch: broken_pulses %0d", broken_pulses);
        if (section_done) begin
            $display("rate_switch: flits to the DUT: %0d driven, %0d new from the host, %0d accepted", section.rx_flits,
                     section.host_sent, section.dut_accepted);
            $display("rate_switch: flits from the DUT: %0d taken, %0d new, %0d replayed, %0d accepted by the host",
                     section.tx_flits, section.dut_sent, section.dut_replayed, section.host_accepted);
            $display("rate_switch: M2S Req %0d placed, %0d delivered; RwD %0d placed, %0d delivered", section.req_placed,
                     section.req_taken, section.rwd_placed, section.rwd_taken);
            $display("rate_switch: S2M NDR %0d taken, %0d received; DRS %0d taken, %0d received", section.ndr_taken,
                     section.ndr_received, section.drs_taken, section.drs_received);
            if (section.host_sent == 0 || section.dut_sent == 0 || section.req_placed == 0 || section.rwd_placed == 0
                || section.ndr_taken == 0 || section.drs_taken == 0)
                fail("a direction carried no traffic");
            if (section.dut_accepted != section.host_sent)
                fail("host flits not accepted exactly once");
            if (section.host_accepted != section.dut_sent)
                fail("DUT flits not accepted exactly once");
            if (section.req_taken != section.req_placed || section.rwd_taken != section.rwd_placed)
                fail("M2S messages lost or repeated");
            if (section.ndr_received != section.ndr_taken || section.drs_received != section.drs_taken)
                fail("S2M messages lost or repeated");
        end else
            fail("the run ended before the link was quiet after the switches");
        if (!judged)
            fail("no clk_ll pulse was judged");
        if (switches != SWITCHES)
            fail($sformatf("%0d switches done, expected %0d", switches, SWITCHES));
        if (rising_edges < 100)
            fail("clk_ll hardly ran");
        if (pending)
            fail("a switch was still open at the end");
        if (failures == 0)
            $display("MONITOR PASS");
        else
            $display("MONITOR FAIL %0d checks failed", failures);
    end

endmodule
