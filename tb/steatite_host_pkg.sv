// Far-end link layer, receive shadow and transmit monitor of the Steatite-LL testbench
package steatite_host_pkg;
    import steatite_ref_pkg::*;

    int unsigned failures = 0;
    longint      cycle = 0;

    function automatic void fail(string text);
        failures++;
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
        if (failures >= 25) begin
            $display("BENCH FAIL stopping after %0d failed checks", failures);
            $finish;
        end
    endfunction

    function automatic bit [7:0] seq8(longint number);
        return number[7:0];
    endfunction

    // Flit on its way from the host to the west port
    typedef struct packed {
        flit_t  flit;
        bit     retryable;
        bit     replay;
        bit     rogue;
        bit     dropped;
        bit     data_flit;
        longint number;
    } host_flit_t;

    // Protocol errors that the host can place in a flit, each while one chunk is owed
    localparam int ERROR_FORMAT   = 1;
    localparam int ERROR_OVERFLOW = 2;
    localparam int ERROR_ORPHAN   = 3;

    // M2S message expected at the east port
    typedef struct packed {
        m2s_message_t message;
        longint       accept_cycle;
    } expected_m2s_t;

    // S2M DRS as the controller sent it
    typedef struct packed {
        bit [39:0]  header;
        bit [511:0] data;
    } drs_message_t;

    // The far link layer at the west port. It sends M2S messages under the credits that
    // the DUT grants, keeps its own replay buffer, answers RETRY.Req, and checks every
    // S2M message it decodes against what the controller sent.
    class link_host;

        // Settings of the run
        int initial_ndr_grant = 48;
        int initial_drs_grant = 48;
        bit hold_acks = 0;
        bit hold_ndr_credits = 0;
        bit hold_drs_credits = 0;
        bit deaf = 0;
        bit allow_link_down = 0;
        int llcrd_idle_wait = 4;
        bit four_req_next = 0;
        bit no_credit_req_next = 0;
        bit llcrd_next = 0;
        int extra_acks_next = 0;
        int error_kind = 0;
        int error_step = 0;
        int rwd_group_percent = 0;
        bit babble = 0;
        int answer_every = 1;

        // Transmit side
        bit           started;
        longint       next_number;
        flit_t        replay_buffer [256];
        bit           replay_dropped [256];
        bit           replay_data [256];
        int           unacked;
        bit           ack_pending;
        bit [7:0]     ack_seq;
        bit           ack_empty;
        longint       replay_next;
        longint       replay_end;
        bit           request_pending;
        bit [7:0]     request_seq;
        int           requests_unanswered;
        int           last_error_returns;
        bit           rogue_pending;
        bit [7:0]     rogue_seq;
        int           req_credits;
        int           rwd_credits;
        longint       req_credits_received;
        longint       rwd_credits_received;
        int           acks_owed;
        int           ndr_credits_owed;
        int           drs_credits_owed;
        int           idle_cycles;
        m2s_message_t req_source [$];
        m2s_message_t rwd_source [$];
        m2s_message_t chunk_source [$];
        int           chunk_next [$];
        int           owed;
        longint       req_placed;
        longint       rwd_placed;
        m2s_message_t sent_req [$];
        m2s_message_t sent_rwd [$];
        longint       ndr_granted;
        longint       drs_granted;

        // Receive side
        bit           waiting;
        bit [7:0]     eseq;
        bit [7:0]     inseq;
        int           wait_timer;
        int           wait_sends;
        bit           link_down;
        int           data_flits_due;
        bit [39:0]    drs_headers_due [$];
        drs_message_t expected_drs [$];
        bit [29:0]    expected_ndr [$];
        longint       ndr_received;
        longint       drs_received;
        longint       drs_announced;
        longint       accepted;
        longint       bad_crc;
        longint       acks_received;

        function new();
            reset();
        endfunction

        // Link reset: both ends start again at sequence 0
        function void reset();
            started = 0;
            next_number = 0;
            foreach (replay_buffer[i]) begin
                replay_buffer[i] = '0;
                replay_dropped[i] = 0;
                replay_data[i] = 0;
            end
            unacked = 0;
            ack_pending = 0;
            ack_seq = 0;
            ack_empty = 0;
            replay_next = 0;
            replay_end = 0;
            request_pending = 0;
            request_seq = 0;
            rogue_pending = 0;
            rogue_seq = 0;
            req_credits = 0;
            rwd_credits = 0;
            req_credits_received = 0;
            rwd_credits_received = 0;
            acks_owed = 0;
            ndr_credits_owed = initial_ndr_grant;
            drs_credits_owed = initial_drs_grant;
            idle_cycles = 0;
            req_source.delete();
            rwd_source.delete();
            chunk_source.delete();
            chunk_next.delete();
            owed = 0;
            req_placed = 0;
            rwd_placed = 0;
            sent_req.delete();
            sent_rwd.delete();
            ndr_granted = 0;
            drs_granted = 0;
            waiting = 0;
            eseq = 0;
            inseq = 0;
            wait_timer = 0;
            wait_sends = 0;
            link_down = 0;
            data_flits_due = 0;
            drs_headers_due.delete();
            expected_drs.delete();
            expected_ndr.delete();
            ndr_received = 0;
            drs_received = 0;
            drs_announced = 0;
            accepted = 0;
            bad_crc = 0;
            acks_received = 0;
            requests_unanswered = 0;
            last_error_returns = 0;
            four_req_next = 0;
            no_credit_req_next = 0;
            llcrd_next = 0;
            extra_acks_next = 0;
            error_kind = 0;
            error_step = 0;
            babble = 0;
            answer_every = 1;
        endfunction

        function bit idle();
            return req_source.size() == 0 && rwd_source.size() == 0 && owed == 0 && !ack_pending
                && replay_next >= replay_end && !request_pending && !rogue_pending && !waiting
                && data_flits_due == 0 && !llcrd_next;
        endfunction

        // Local retry on demand: as if the flit now arriving had failed its CRC
        function void force_retry(int seq = -1);
            waiting = 1;
            request_pending = 1;
            request_seq = seq < 0 ? eseq : 8'(seq);
            wait_timer = 0;
            wait_sends = 0;
        endfunction

        function void send_rogue_request(bit [7:0] seq);
            rogue_pending = 1;
            rogue_seq = seq;
        endfunction

        // Receive

        local function void take_acks(int count);
            if (count > unacked)
                fail($sformatf("DUT acknowledged %0d flits with only %0d unacknowledged", count, unacked));
            else
                unacked -= count;
            acks_received += count;
        endfunction

        local function void take_credits(body_t body);
            req_credits += field_req_crd(body);
            rwd_credits += field_data_crd(body);
            req_credits_received += field_req_crd(body);
            rwd_credits_received += field_data_crd(body);
        endfunction

        local function void check_ndr(bit [29:0] ndr);
            ndr_received++;
            if (ndr_received > ndr_granted)
                fail($sformatf("NDR %0d received with only %0d NDR credits granted", ndr_received, ndr_granted));
            if (expected_ndr.size() == 0) begin
                fail($sformatf("NDR %h decoded that the controller never sent", ndr));
                return;
            end
            if (expected_ndr[0] != ndr)
                fail($sformatf("NDR %0d is %h, expected %h", ndr_received, ndr, expected_ndr[0]));
            void'(expected_ndr.pop_front());
            ndr_credits_owed++;
        endfunction

        local function void check_drs_line(bit [39:0] header, bit [511:0] line);
            drs_received++;
            if (expected_drs.size() == 0) begin
                fail($sformatf("DRS %h decoded that the controller never sent", header));
                return;
            end
            if (expected_drs[0].header != header)
                fail($sformatf("DRS %0d header is %h, expected %h", drs_received, header, expected_drs[0].header));
            if (expected_drs[0].data != line)
                fail($sformatf("DRS %0d (tag %h) line differs from the controller's", drs_received, header[23:8]));
            void'(expected_drs.pop_front());
            drs_credits_owed++;
        endfunction

        local function void take_header_flit(body_t body);
            bit [39:0] drs [$];
            bit [29:0] ndr [$];
            string     error_text;
            body_t     rebuilt;
            s2m_unpack(body, drs, ndr, error_text);
            if (error_text != "") begin
                fail($sformatf("S2M header flit %h: %s", body[31:0], error_text));
                return;
            end
            rebuilt = s2m_header_body(drs, ndr, field_ak(body), field_req_crd(body), field_data_crd(body));
            if (rebuilt != body)
                fail($sformatf("S2M header flit %h (%0d DRS, %0d NDR) is not the greedy packing", body[31:0],
                               drs.size(), ndr.size()));
            if (drs.size() == 0 && ndr.size() == 0)
                fail("S2M header flit carries no message");
            take_acks(field_ak(body));
            take_credits(body);
            foreach (ndr[j])
                check_ndr(ndr[j]);
            foreach (drs[i]) begin
                drs_announced++;
                if (drs_announced > drs_granted)
                    fail($sformatf("DRS %0d sent with only %0d DRS credits granted", drs_announced, drs_granted));
                drs_headers_due.push_back(drs[i]);
            end
            data_flits_due = drs.size();
        endfunction

        // Remote retry: honour a RETRY.Req of the DUT
        local function void take_retry_request(bit [7:0] seq);
            longint oldest = next_number - unacked;
            int     offset = int'(seq8(longint'(seq) - oldest));
            if (deaf)
                return;
            requests_unanswered++;
            if (requests_unanswered < answer_every)
                return;
            requests_unanswered = 0;
            if (offset > unacked) begin
                fail($sformatf("DUT asked for flit %0d outside the window %0d..%0d", seq, seq8(oldest),
                               seq8(next_number)));
                return;
            end
            ack_pending = 1;
            ack_seq = seq;
            ack_empty = offset == unacked;
            replay_next = oldest + offset;
            replay_end = next_number;
        endfunction

        function void receive(flit_t flit);
            body_t body = flit[511:0];
            if (link_down)
                return;
            if (!crc_good(flit)) begin
                bad_crc++;
                if (!waiting)
                    force_retry();
                return;
            end
            if (is_retry(body)) begin
                if (!retry_fields_clean(body))
                    fail($sformatf("RETRY flit from the DUT has stray bits: %h", body[127:0]));
                if (is_retry_ack(body)) begin
                    if (waiting) begin
                        waiting = 0;
                        inseq = retry_seq(body);
                        wait_sends = 0;
                    end
                end else
                    take_retry_request(retry_seq(body));
                return;
            end
            if (waiting)
                return;
            if (inseq != eseq) begin
                inseq++;
                return;
            end
            inseq++;
            eseq++;
            accepted++;
            acks_owed++;
            if (!started)
                started = 1;
            if (data_flits_due > 0) begin
                check_drs_line(drs_headers_due.pop_front(), body);
                data_flits_due--;
                return;
            end
            if (!body[0]) begin
                take_header_flit(body);
                return;
            end
            if (!llcrd_fields_clean(body) || field_rsp_crd(body) != 0) begin
                fail($sformatf("control flit from the DUT is neither RETRY nor a clean LLCRD: %h", body[127:0]));
                return;
            end
            take_acks(field_ak(body));
            take_credits(body);
        endfunction

        // Retry timer of the local retry
        function void tick();
            if (!waiting || link_down || request_pending)
                return;
            wait_timer++;
            if (wait_timer >= 256) begin
                if (wait_sends >= 4) begin
                    link_down = 1;
                    if (!allow_link_down)
                        fail("host retry limit reached, link down");
                end else begin
                    request_pending = 1;
                    request_seq = eseq;
                end
            end
        endfunction

        // Transmit

        local function bit can_send_req();
            return req_source.size() > 0 && req_credits > 0;
        endfunction

        local function bit can_send_rwd();
            return rwd_source.size() > 0 && rwd_credits > 0 && chunk_source.size() < 4;
        endfunction

        local function void place_req(output slot_item_t item);
            m2s_message_t message = req_source.pop_front();
            item.kind = ITEM_REQ;
            item.bits = {41'd0, message.header};
            req_credits--;
            req_placed++;
            sent_req.push_back(message);
        endfunction

        local function void place_rwd(output slot_item_t item);
            m2s_message_t message = rwd_source.pop_front();
            item.kind = ITEM_RWD;
            item.bits = {41'd0, message.header};
            rwd_credits--;
            rwd_placed++;
            sent_rwd.push_back(message);
            chunk_source.push_back(message);
            chunk_next.push_back(0);
            owed += rwd_chunks(message.header);
        endfunction

        local function bit [127:0] next_chunk();
            int index = chunk_next[0];
            bit [127:0] chunk = index < 4 ? chunk_source[0].data[128*index +: 128] : {64'd0, chunk_source[0].enables};
            owed--;
            chunk_next[0] = index + 1;
            if (index + 1 == rwd_chunks(chunk_source[0].header)) begin
                void'(chunk_source.pop_front());
                void'(chunk_next.pop_front());
            end
            return chunk;
        endfunction

        local function bit [3:0] take_count(ref int pool, input bit hold);
            int count = hold ? 0 : (pool > 15 ? 15 : pool);
            pool -= count;
            return 4'(count);
        endfunction

        local function void commit(body_t body, bit dropped, bit data_flit, output host_flit_t out);
            out.flit = with_crc(body);
            out.retryable = 1;
            out.dropped = dropped;
            out.data_flit = data_flit;
            out.number = next_number;
            replay_buffer[next_number[7:0]] = out.flit;
            replay_dropped[next_number[7:0]] = dropped;
            replay_data[next_number[7:0]] = data_flit;
            next_number++;
            unacked++;
        endfunction

        function bit next_flit(output host_flit_t out);
            slot_item_t items [4];
            int         placed = 0;
            bit         dropped = 0;
            bit         hold_returns = 0;
            bit         error_flit = 0;
            bit [3:0]   ak;
            bit [3:0]   rsp;
            bit [3:0]   data_crd;
            out = '0;
            if (link_down)
                return 0;
            if (request_pending) begin
                out.flit = with_crc(retry_body(0, request_seq, 0));
                request_pending = 0;
                wait_sends++;
                wait_timer = 0;
                return 1;
            end
            if (rogue_pending) begin
                out.flit = with_crc(retry_body(0, rogue_seq, 0));
                out.rogue = 1;
                rogue_pending = 0;
                return 1;
            end
            if (ack_pending) begin
                out.flit = with_crc(retry_body(1, ack_seq, ack_empty));
                ack_pending = 0;
                return 1;
            end
            // A flit with a bad CRC in every cycle left free
            if (babble) begin
                out.flit = with_crc('0) ^ (528'd1 << 512);
                return 1;
            end
            if (replay_next < replay_end) begin
                out.flit = replay_buffer[replay_next[7:0]];
                out.retryable = 1;
                out.replay = 1;
                out.dropped = replay_dropped[replay_next[7:0]];
                out.data_flit = replay_data[replay_next[7:0]];
                out.number = replay_next;
                replay_next++;
                return 1;
            end
            if (!started || unacked >= 255)
                return 0;

            // All-data flit while four or more chunks are owed
            if (owed >= 4) begin
                body_t body;
                for (int slot = 0; slot < 4; slot++)
                    body[128*slot +: 128] = next_chunk();
                commit(body, 0, 1, out);
                idle_cycles = 0;
                return 1;
            end

            foreach (items[i])
                items[i] = '{kind: ITEM_EMPTY, bits: '0};
            if (error_step == 1 && owed == 0 && rwd_source.size() > 0 && rwd_credits > 0
                && (error_kind == ERROR_OVERFLOW ? rwd_source.size() >= 5 && rwd_credits >= 5 : can_send_req())) begin
                // A full line with three of its chunks, so that one chunk is still owed. Acks
                // and credits wait for the flit with the error.
                error_step = 2;
                hold_returns = 1;
                place_rwd(items[0]);
                for (int slot = 1; slot < 4; slot++) begin
                    items[slot].kind = ITEM_CHUNK;
                    items[slot].bits = next_chunk();
                end
                placed = 4;
            end else if (error_step == 2) begin
                // The DUT keeps the chunks owed as they were, so the host takes back its own
                // count too. Messages of the flit are lost, and so are their credits.
                m2s_message_t saved_source [$] = chunk_source;
                int           saved_next [$] = chunk_next;
                int           saved_owed = owed;
                error_step = 0;
                error_flit = 1;
                case (error_kind)
                    ERROR_OVERFLOW: begin
                        for (int slot = 0; slot < 4; slot++) begin
                            place_rwd(items[slot]);
                            void'(sent_rwd.pop_back());
                        end
                    end
                    ERROR_ORPHAN: begin
                        place_req(items[0]);
                        void'(sent_req.pop_back());
                        items[1].kind = ITEM_CHUNK;
                        items[1].bits = next_chunk();
                        items[2].kind = ITEM_CHUNK;
                        items[2].bits = {4{32'hD15C_A4D5}};
                    end
                    default: begin
                        place_req(items[0]);
                        void'(sent_req.pop_back());
                        items[1].kind = ITEM_CHUNK;
                        items[1].bits = next_chunk();
                        items[3].kind = ITEM_RESERVED;
                    end
                endcase
                chunk_source = saved_source;
                chunk_next = saved_next;
                owed = saved_owed;
                dropped = 1;
                placed = 4;
            end else if (no_credit_req_next && owed == 0 && req_source.size() > 0 && req_credits == 0) begin
                no_credit_req_next = 0;
                req_credits++;
                place_req(items[0]);
                void'(sent_req.pop_back());
                dropped = 1;
                placed = 1;
            end else if (four_req_next && owed == 0 && req_source.size() >= 4 && req_credits >= 4) begin
                four_req_next = 0;
                for (int slot = 0; slot < 4; slot++)
                    place_req(items[slot]);
                placed = 4;
            end else begin
                // A group flit fills every slot with an RwD header where it can
                bit group = owed == 0 && rwd_group_percent > 0 && int'($urandom_range(0, 99)) < rwd_group_percent;
                for (int slot = 0; slot < 4; slot++) begin
                    bit want_req;
                    if (slot > 0 && owed > 0 && !group) begin
                        items[slot].kind = ITEM_CHUNK;
                        items[slot].bits = next_chunk();
                        placed++;
                        continue;
                    end
                    if (!can_send_req() && !can_send_rwd())
                        continue;
                    want_req = can_send_req() && (!can_send_rwd() || (req_placed <= rwd_placed && !group));
                    if (want_req)
                        place_req(items[slot]);
                    else
                        place_rwd(items[slot]);
                    placed++;
                end
            end

            if (placed == 0) begin
                bit crd_due = (!hold_ndr_credits && ndr_credits_owed > 0) || (!hold_drs_credits && drs_credits_owed > 0);
                bit ack_due = !hold_acks && acks_owed > 0 && (acks_owed >= 8 || idle_cycles >= llcrd_idle_wait);
                idle_cycles++;
                if (!crd_due && !ack_due && !llcrd_next)
                    return 0;
                llcrd_next = 0;
                ak = take_count(acks_owed, hold_acks);
                if (extra_acks_next > 0) begin
                    ak = 4'(min2(15, int'(ak) + extra_acks_next));
                    extra_acks_next = 0;
                end
                rsp = take_count(ndr_credits_owed, hold_ndr_credits);
                data_crd = take_count(drs_credits_owed, hold_drs_credits);
                ndr_granted += rsp;
                drs_granted += data_crd;
                commit(llcrd_body(ak, rsp, 4'd0, data_crd), 0, 0, out);
                return 1;
            end

            idle_cycles = 0;
            ak = take_count(acks_owed, hold_acks || hold_returns);
            rsp = take_count(ndr_credits_owed, hold_ndr_credits || hold_returns);
            data_crd = take_count(drs_credits_owed, hold_drs_credits || hold_returns);
            ndr_granted += rsp;
            drs_granted += data_crd;
            if (error_flit)
                last_error_returns = int'(ak) + int'(rsp) + int'(data_crd);
            commit(m2s_header_body(items, ak, rsp, data_crd), dropped, 0, out);
            return 1;
        endfunction
    endclass

    // The DUT's receive side, followed at the west pins by the rules of the specification.
    // It says which flits the DUT accepts, and so which M2S messages must reach the east port.
    class rx_shadow;
        bit            waiting;
        bit [7:0]      eseq;
        bit [7:0]      inseq;
        bit [7:0]      wait_seq;
        longint        left_wait_cycle;
        bit [7:0]      requests [$];
        longint        request_cycle;
        longint        accepted;
        longint        bad_crc;
        longint        acks_delivered;
        longint        flits_sent;
        longint        format_errors;
        m2s_unpacker   unpacker;
        expected_m2s_t expected_req [$];
        expected_m2s_t expected_rwd [$];

        function new();
            unpacker = new();
            reset();
        endfunction

        function void reset();
            waiting = 0;
            eseq = 0;
            inseq = 0;
            wait_seq = 0;
            left_wait_cycle = -1000;
            requests.delete();
            request_cycle = -1;
            accepted = 0;
            bad_crc = 0;
            acks_delivered = 0;
            flits_sent = 0;
            format_errors = 0;
            unpacker.reset();
            expected_req.delete();
            expected_rwd.delete();
        endfunction

        local function void expect_message(m2s_message_t message, link_host host, longint now);
            expected_m2s_t entry;
            entry.message = message;
            entry.accept_cycle = now;
            if (message.is_rwd) begin
                if (host.sent_rwd.size() == 0 || host.sent_rwd[0] != message)
                    fail($sformatf("bench: RwD tag %h decoded differs from the one the host placed", message.header[27:12]));
                else
                    void'(host.sent_rwd.pop_front());
                expected_rwd.push_back(entry);
            end else begin
                if (host.sent_req.size() == 0 || host.sent_req[0] != message)
                    fail($sformatf("bench: Req tag %h decoded differs from the one the host placed", message.header[27:12]));
                else
                    void'(host.sent_req.pop_front());
                expected_req.push_back(entry);
            end
        endfunction

        // One flit at the west pins; returns 1 when the DUT accepts it
        function bit observe(host_flit_t item, link_host host, longint now);
            body_t         body = item.flit[511:0];
            m2s_message_t  done [$];
            string         error_text;
            kind_t         kind;
            if (!crc_good(item.flit)) begin
                bad_crc++;
                if (!waiting) begin
                    waiting = 1;
                    wait_seq = eseq;
                end
                return 0;
            end
            if (is_retry(body)) begin
                if (is_retry_ack(body)) begin
                    if (waiting) begin
                        waiting = 0;
                        inseq = retry_seq(body);
                        left_wait_cycle = now;
                    end
                end else if (!item.rogue) begin
                    requests.push_back(retry_seq(body));
                    request_cycle = now;
                end
                return 0;
            end
            if (waiting)
                return 0;
            if (inseq != eseq) begin
                inseq++;
                return 0;
            end
            inseq++;
            eseq++;
            accepted++;
            unpacker.accept(body, done, error_text, kind);
            acks_delivered += acks_freed(body, kind, flits_sent - acks_delivered);
            if (error_text != "") begin
                format_errors++;
                if (!item.dropped)
                    fail($sformatf("bench: host flit %0d has a format error: %s", item.number, error_text));
                return 1;
            end
            if (item.dropped)
                return 1;
            foreach (done[i])
                expect_message(done[i], host, now);
            return 1;
        endfunction
    endclass

    // Every flit leaving the west port: CRC, replays against the first copy, flit kinds,
    // RETRY sequence numbers and the 255-flit limit.
    class tx_monitor;
        flit_t    stored [256];
        bit       expect_inverted [256];
        longint   next_number;
        longint   replay_next;
        longint   replay_end;
        bit       replay_started;
        int       data_due;
        int       group_length;
        int       group_sent;
        bit       inject_armed;
        longint   inject_deadline;
        longint   header_flits;
        longint   data_flits;
        longint   llcrd_flits;
        longint   retry_requests;
        longint   retry_acks;
        longint   empty_acks;
        longint   replayed;
        longint   inverted_sent;
        longint   injected;
        longint   last_request_cycle;
        longint   last_ack_cycle;
        longint   window_header;
        longint   window_data;
        bit       window_open;
        kind_t    last_kind;
        bit       last_replay;
        int       last_drs;

        function new();
            reset();
        endfunction

        function void reset();
            foreach (stored[i]) begin
                stored[i] = '0;
                expect_inverted[i] = 0;
            end
            next_number = 0;
            replay_next = 0;
            replay_end = 0;
            replay_started = 0;
            data_due = 0;
            group_length = 0;
            group_sent = 0;
            inject_armed = 0;
            inject_deadline = 0;
            header_flits = 0;
            data_flits = 0;
            llcrd_flits = 0;
            retry_requests = 0;
            retry_acks = 0;
            empty_acks = 0;
            replayed = 0;
            inverted_sent = 0;
            injected = 0;
            last_request_cycle = -1000000;
            last_ack_cycle = -1000000;
            window_header = 0;
            window_data = 0;
            window_open = 0;
        endfunction

        function bit replaying();
            return replay_next < replay_end;
        endfunction

        function void observe(flit_t flit, rx_shadow shadow, longint acks_delivered, longint now);
            body_t body = flit[511:0];
            bit    good = crc_good(flit);
            last_replay = 0;
            last_drs = 0;
            if (good && is_retry(body)) begin
                if (!retry_fields_clean(body))
                    fail($sformatf("RETRY flit has stray bits: %h", body[127:0]));
                if (!is_retry_ack(body)) begin
                    last_kind = KIND_RETRY_REQ;
                    retry_requests++;
                    last_request_cycle = now;
                    if (!shadow.waiting && now - shadow.left_wait_cycle > 32)
                        fail($sformatf("RETRY.Req %0d sent with no bad flit received", retry_seq(body)));
                    else if (retry_seq(body) != shadow.wait_seq)
                        fail($sformatf("RETRY.Req carries %0d, expected the next flit %0d", retry_seq(body),
                                       shadow.wait_seq));
                    return;
                end
                last_kind = KIND_RETRY_ACK;
                retry_acks++;
                last_ack_cycle = now;
                begin
                    int match = -1;
                    foreach (shadow.requests[i])
                        if (shadow.requests[i] == retry_seq(body))
                            match = i;
                    if (match < 0)
                        fail($sformatf("RETRY.Ack %0d answers no RETRY.Req received", retry_seq(body)));
                    else
                        repeat (match + 1)
                            void'(shadow.requests.pop_front());
                end
                if (retry_empty(body) != (retry_seq(body) == seq8(next_number)))
                    fail($sformatf("RETRY.Ack %0d has Empty %0d with the next flit %0d", retry_seq(body),
                                   retry_empty(body), seq8(next_number)));
                if (retry_empty(body))
                    empty_acks++;
                replay_end = next_number;
                replay_next = next_number - longint'(seq8(next_number - longint'(retry_seq(body))));
                replay_started = 0;
                return;
            end

            if (replaying()) begin
                flit_t expected = stored[replay_next[7:0]];
                // An uncorrectable entry keeps the bad bits of its body, so only its CRC field is known
                if (expect_inverted[replay_next[7:0]]) begin
                    if (flit[527:512] != ~expected[527:512] || good)
                        fail($sformatf("replayed flit %0d has CRC %h, expected the stored %h inverted", seq8(replay_next),
                                       flit[527:512], expected[527:512]));
                    inverted_sent++;
                    expect_inverted[replay_next[7:0]] = 0;
                end else if (flit != expected)
                    fail($sformatf("replayed flit %0d differs from its first copy%s", seq8(replay_next),
                                   good ? "" : " (bad CRC)"));
                replay_next++;
                replayed++;
                last_replay = 1;
                last_kind = KIND_OTHER;
                return;
            end

            // New retryable flit
            if (data_due > 0) begin
                last_kind = KIND_DATA;
                data_due--;
                data_flits++;
                if (window_open)
                    window_data++;
            end else if (!body[0]) begin
                bit [39:0] drs [$];
                bit [29:0] ndr [$];
                string     error_text;
                last_kind = KIND_HEADER;
                s2m_unpack(body, drs, ndr, error_text);
                data_due = drs.size();
                last_drs = drs.size();
                header_flits++;
                if (window_open)
                    window_header++;
                if (drs.size() > 0) begin
                    group_length = 1 + drs.size();
                    group_sent = 0;
                end
            end else begin
                last_kind = KIND_LLCRD;
                llcrd_flits++;
            end
            if (group_sent < group_length && (last_kind == KIND_DATA || last_kind == KIND_HEADER))
                group_sent++;
            if (!good) begin
                if (inject_armed && last_kind == KIND_HEADER) begin
                    inject_armed = 0;
                    injected++;
                end else
                    fail($sformatf("new flit %0d (%s) has a bad CRC", seq8(next_number), last_kind.name()));
            end else if (inject_armed && last_kind == KIND_HEADER && now > inject_deadline)
                fail("header flit sent with a good CRC after CTRL.INJECT_CRC was written");
            stored[next_number[7:0]] = {crc16(body), body};
            expect_inverted[next_number[7:0]] = 0;
            next_number++;
            if (next_number - acks_delivered > 255)
                fail($sformatf("%0d flits unacknowledged", next_number - acks_delivered));
        endfunction
    endclass

endpackage
