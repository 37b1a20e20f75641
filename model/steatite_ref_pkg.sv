// Steatite-LL reference model: flit formats, CRC-16 and the replay SEC-DED code
package steatite_ref_pkg;

    typedef bit [527:0] flit_t;
    typedef bit [511:0] body_t;

    // Slot format codes
    localparam bit [2:0] H_EMPTY = 3'b000;
    localparam bit [2:0] H_REQ   = 3'b001;
    localparam bit [2:0] H_RWD   = 3'b010;
    localparam bit [3:0] G_EMPTY = 4'b0000;
    localparam bit [3:0] G_REQ   = 4'b0001;
    localparam bit [3:0] G_RWD   = 4'b0010;
    localparam bit [3:0] G_DATA  = 4'b1111;

    // Control flit codes
    localparam bit [3:0] LLCTRL_LLCRD   = 4'b0000;
    localparam bit [3:0] LLCTRL_RETRY   = 4'b0001;
    localparam bit [3:0] SUB_RETRY_REQ  = 4'b0001;
    localparam bit [3:0] SUB_RETRY_ACK  = 4'b0010;
    localparam bit [15:0] LOW_RETRY_REQ = 16'h1101;
    localparam bit [15:0] LOW_RETRY_ACK = 16'h2101;
    localparam bit [127:0] RETRY_SIGNATURE = {16{8'hA5}};

    // RwD opcodes
    localparam bit [3:0] OP_MEMWR    = 4'b0001;
    localparam bit [3:0] OP_MEMWRPTL = 4'b0010;

    // Flit kinds as seen by a receiver
    typedef enum int {
        KIND_HEADER,
        KIND_DATA,
        KIND_LLCRD,
        KIND_RETRY_REQ,
        KIND_RETRY_ACK,
        KIND_OTHER
    } kind_t;

    // CRC-16, polynomial 0x1F053, register 0xFFFF, body bit 0 first

    function automatic bit [15:0] crc16_serial(body_t body);
        bit [15:0] crc = 16'hFFFF;
        bit feedback;
        for (int b = 0; b < 512; b++) begin
            feedback = crc[15] ^ body[b];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc ^= 16'hF053;
        end
        return crc;
    endfunction

    function automatic bit [15:0] reverse16(bit [15:0] value);
        bit [15:0] result;
        for (int i = 0; i < 16; i++)
            result[i] = value[15 - i];
        return result;
    endfunction

    // Byte table of the reflected register, so that each body byte enters bit 0 first
    bit [15:0] crc_table [256];
    bit        crc_table_ready = 0;

    function automatic void build_crc_table();
        bit [15:0] reflected_poly = reverse16(16'hF053);
        bit [15:0] reg_value;
        for (int value = 0; value < 256; value++) begin
            reg_value = 16'(value);
            for (int step = 0; step < 8; step++)
                reg_value = reg_value[0] ? ((reg_value >> 1) ^ reflected_poly) : (reg_value >> 1);
            crc_table[value] = reg_value;
        end
        crc_table_ready = 1;
    endfunction

    function automatic bit [15:0] crc16(body_t body);
        bit [15:0] reflected = 16'hFFFF;
        if (!crc_table_ready)
            build_crc_table();
        for (int byte_index = 0; byte_index < 64; byte_index++)
            reflected = (reflected >> 8) ^ crc_table[(reflected[7:0] ^ body[8*byte_index +: 8])];
        return reverse16(reflected);
    endfunction

    function automatic flit_t with_crc(body_t body);
        return {crc16(body), body};
    endfunction

    function automatic bit crc_good(flit_t flit);
        return crc16(flit[511:0]) == flit[527:512];
    endfunction

    // Header flit fields

    function automatic bit [31:0] flit_header(bit [3:0] ak, bit [2:0] h_format, bit [3:0] g1, bit [3:0] g2,
                                              bit [3:0] g3, bit [3:0] rsp_crd, bit [3:0] req_crd, bit [3:0] data_crd);
        return {data_crd, req_crd, rsp_crd, g3, g2, g1, h_format, ak, 1'b0};
    endfunction

    function automatic bit [3:0] field_ak(body_t body);
        return body[4:1];
    endfunction

    function automatic bit [2:0] field_h(body_t body);
        return body[7:5];
    endfunction

    function automatic bit [3:0] field_g(body_t body, int slot);
        return body[4*slot + 4 +: 4];
    endfunction

    function automatic bit [3:0] field_rsp_crd(body_t body);
        return body[23:20];
    endfunction

    function automatic bit [3:0] field_req_crd(body_t body);
        return body[27:24];
    endfunction

    function automatic bit [3:0] field_data_crd(body_t body);
        return body[31:28];
    endfunction

    // Control flits

    function automatic body_t llcrd_body(bit [3:0] ak, bit [3:0] rsp_crd, bit [3:0] req_crd, bit [3:0] data_crd);
        body_t body = '0;
        body[0] = 1'b1;
        body[4:1] = ak;
        body[11:8] = LLCTRL_LLCRD;
        body[15:12] = 4'b0000;
        body[23:20] = rsp_crd;
        body[27:24] = req_crd;
        body[31:28] = data_crd;
        return body;
    endfunction

    function automatic body_t retry_body(bit ack, bit [7:0] seq, bit empty);
        body_t body = '0;
        body[15:0] = ack ? LOW_RETRY_ACK : LOW_RETRY_REQ;
        body[39:32] = seq;
        body[40] = ack & empty;
        body[255:128] = RETRY_SIGNATURE;
        body[383:256] = RETRY_SIGNATURE;
        body[511:384] = RETRY_SIGNATURE;
        return body;
    endfunction

    function automatic bit is_retry(body_t body);
        return (body[15:0] == LOW_RETRY_REQ || body[15:0] == LOW_RETRY_ACK)
            && body[255:128] == RETRY_SIGNATURE && body[383:256] == RETRY_SIGNATURE
            && body[511:384] == RETRY_SIGNATURE;
    endfunction

    function automatic bit is_retry_ack(body_t body);
        return is_retry(body) && body[15:0] == LOW_RETRY_ACK;
    endfunction

    function automatic bit [7:0] retry_seq(body_t body);
        return body[39:32];
    endfunction

    function automatic bit retry_empty(body_t body);
        return body[40];
    endfunction

    // Fields that must be zero in a RETRY flit we receive
    function automatic bit retry_fields_clean(body_t body);
        return body[31:16] == '0 && body[127:41] == '0;
    endfunction

    function automatic bit llcrd_fields_clean(body_t body);
        return body[0] && body[7:5] == '0 && body[15:8] == '0 && body[19:16] == '0
            && body[127:41] == '0 && body[511:128] == '0;
    endfunction

    // S2M slot formats

    // (d, n) of each code, -1 for reserved
    function automatic void h_pair(bit [2:0] code, output int drs, output int ndr);
        case (code)
            3'b000: begin drs = 0; ndr = 0; end
            3'b001: begin drs = 0; ndr = 1; end
            3'b010: begin drs = 0; ndr = 2; end
            3'b011: begin drs = 0; ndr = 3; end
            3'b100: begin drs = 1; ndr = 0; end
            3'b101: begin drs = 1; ndr = 1; end
            3'b110: begin drs = 2; ndr = 0; end
            default: begin drs = -1; ndr = -1; end
        endcase
    endfunction

    function automatic void g_pair(bit [3:0] code, output int drs, output int ndr);
        case (code)
            4'b0000: begin drs = 0; ndr = 0; end
            4'b0001: begin drs = 0; ndr = 1; end
            4'b0010: begin drs = 0; ndr = 2; end
            4'b0011: begin drs = 0; ndr = 3; end
            4'b0100: begin drs = 0; ndr = 4; end
            4'b0101: begin drs = 1; ndr = 0; end
            4'b0110: begin drs = 1; ndr = 1; end
            4'b0111: begin drs = 1; ndr = 2; end
            4'b1000: begin drs = 2; ndr = 0; end
            4'b1001: begin drs = 2; ndr = 1; end
            4'b1010: begin drs = 3; ndr = 0; end
            default: begin drs = -1; ndr = -1; end
        endcase
    endfunction

    function automatic bit [2:0] h_code(int drs, int ndr);
        for (int code = 0; code < 7; code++) begin
            int d;
            int n;
            h_pair(3'(code), d, n);
            if (d == drs && n == ndr)
                return 3'(code);
        end
        return 3'b111;
    endfunction

    function automatic bit [3:0] g_code(int drs, int ndr);
        for (int code = 0; code < 11; code++) begin
            int d;
            int n;
            g_pair(4'(code), d, n);
            if (d == drs && n == ndr)
                return 4'(code);
        end
        return 4'b1111;
    endfunction

    function automatic int min2(int a, int b);
        return a < b ? a : b;
    endfunction

    // Greedy fill of the four slots, DRS first and then NDR, in slot order
    function automatic void s2m_layout(int drs, int ndr, output int slot_drs [4], output int slot_ndr [4]);
        int drs_left = drs;
        int ndr_left = ndr;
        slot_drs[0] = min2(drs_left, 2);
        slot_ndr[0] = slot_drs[0] == 2 ? 0 : slot_drs[0] == 1 ? min2(ndr_left, 1) : min2(ndr_left, 3);
        drs_left -= slot_drs[0];
        ndr_left -= slot_ndr[0];
        for (int slot = 1; slot < 4; slot++) begin
            slot_drs[slot] = min2(drs_left, 3);
            case (slot_drs[slot])
                3: slot_ndr[slot] = 0;
                2: slot_ndr[slot] = min2(ndr_left, 1);
                1: slot_ndr[slot] = min2(ndr_left, 2);
                default: slot_ndr[slot] = min2(ndr_left, 4);
            endcase
            drs_left -= slot_drs[slot];
            ndr_left -= slot_ndr[slot];
        end
    endfunction

    function automatic int slot_base(int slot);
        return slot == 0 ? 32 : 128 * slot;
    endfunction

    // Header flit with the given S2M messages; the caller keeps both counts at 6 or less
    function automatic body_t s2m_header_body(bit [39:0] drs [$], bit [29:0] ndr [$], bit [3:0] ak,
                                              bit [3:0] req_crd, bit [3:0] data_crd);
        body_t body = '0;
        int slot_drs [4];
        int slot_ndr [4];
        int drs_index = 0;
        int ndr_index = 0;
        bit [3:0] g_codes [4];
        s2m_layout(drs.size(), ndr.size(), slot_drs, slot_ndr);
        for (int slot = 0; slot < 4; slot++) begin
            int offset = slot_base(slot);
            for (int i = 0; i < slot_drs[slot]; i++) begin
                body[offset +: 40] = drs[drs_index];
                drs_index++;
                offset += 40;
            end
            for (int j = 0; j < slot_ndr[slot]; j++) begin
                body[offset +: 30] = ndr[ndr_index];
                ndr_index++;
                offset += 30;
            end
            if (slot > 0)
                g_codes[slot] = g_code(slot_drs[slot], slot_ndr[slot]);
        end
        body[31:0] = flit_header(ak, h_code(slot_drs[0], slot_ndr[0]), g_codes[1], g_codes[2], g_codes[3],
                                 4'd0, req_crd, data_crd);
        return body;
    endfunction

    // Messages of an S2M header flit; error text is empty when the formats are legal
    function automatic void s2m_unpack(body_t body, output bit [39:0] drs [$], output bit [29:0] ndr [$],
                                       output string error_text);
        int d;
        int n;
        drs.delete();
        ndr.delete();
        error_text = "";
        for (int slot = 0; slot < 4; slot++) begin
            int offset = slot_base(slot);
            if (slot == 0)
                h_pair(field_h(body), d, n);
            else
                g_pair(field_g(body, slot), d, n);
            if (d < 0) begin
                error_text = $sformatf("reserved format code in slot %0d", slot);
                return;
            end
            for (int i = 0; i < d; i++) begin
                drs.push_back(body[offset +: 40]);
                offset += 40;
            end
            for (int j = 0; j < n; j++) begin
                ndr.push_back(body[offset +: 30]);
                offset += 30;
            end
        end
    endfunction

    // M2S slot formats

    typedef enum int {
        ITEM_EMPTY,
        ITEM_REQ,
        ITEM_RWD,
        ITEM_CHUNK,
        ITEM_RESERVED
    } item_kind_t;

    // One slot's content; a Req or RwD header sits in bits [86:0]
    typedef struct packed {
        item_kind_t kind;
        bit [127:0] bits;
    } slot_item_t;

    function automatic body_t m2s_header_body(slot_item_t items [4], bit [3:0] ak, bit [3:0] rsp_crd,
                                              bit [3:0] data_crd);
        body_t body = '0;
        bit [2:0] h_format;
        bit [3:0] g_formats [4];
        case (items[0].kind)
            ITEM_REQ: h_format = H_REQ;
            ITEM_RWD: h_format = H_RWD;
            ITEM_RESERVED: h_format = 3'b111;
            default: h_format = H_EMPTY;
        endcase
        if (items[0].kind == ITEM_REQ || items[0].kind == ITEM_RWD)
            body[32 +: 87] = items[0].bits[86:0];
        for (int slot = 1; slot < 4; slot++) begin
            case (items[slot].kind)
                ITEM_REQ: g_formats[slot] = G_REQ;
                ITEM_RWD: g_formats[slot] = G_RWD;
                ITEM_CHUNK: g_formats[slot] = G_DATA;
                ITEM_RESERVED: g_formats[slot] = 4'b0011;
                default: g_formats[slot] = G_EMPTY;
            endcase
            if (items[slot].kind == ITEM_CHUNK)
                body[128*slot +: 128] = items[slot].bits;
            else if (items[slot].kind == ITEM_REQ || items[slot].kind == ITEM_RWD)
                body[128*slot +: 87] = items[slot].bits[86:0];
        end
        body[31:0] = flit_header(ak, h_format, g_formats[1], g_formats[2], g_formats[3], rsp_crd, 4'd0, data_crd);
        return body;
    endfunction

    function automatic bit rwd_partial(bit [86:0] header);
        return header[4:1] == OP_MEMWRPTL;
    endfunction

    function automatic int rwd_chunks(bit [86:0] header);
        return rwd_partial(header) ? 5 : 4;
    endfunction

    // A message leaving the receive side, with its line for RwD
    typedef struct packed {
        bit         is_rwd;
        bit [86:0]  header;
        bit [511:0] data;
        bit [63:0]  enables;
    } m2s_message_t;

    // Receive-side unpacking of M2S flits, with the chunks owed to RwD headers.
    // Call accept() only for flits that the receiver accepts, so a bad flit never moves it.
    class m2s_unpacker;
        m2s_message_t owed_headers [$];
        int           chunks_taken [$];
        int           owed;

        function new();
            reset();
        endfunction

        function void reset();
            owed_headers.delete();
            chunks_taken.delete();
            owed = 0;
        endfunction

        function bit expects_data_flit();
            return owed >= 4;
        endfunction

        // Chunk to the oldest RwD header still owed data; a completed line joins done
        local function void take_chunk(bit [127:0] chunk, ref m2s_message_t done [$]);
            int index = chunks_taken[0];
            if (index < 4)
                owed_headers[0].data[128*index +: 128] = chunk;
            else
                owed_headers[0].enables = chunk[63:0];
            chunks_taken[0] = index + 1;
            owed--;
            if (chunks_taken[0] == rwd_chunks(owed_headers[0].header)) begin
                done.push_back(owed_headers.pop_front());
                void'(chunks_taken.pop_front());
            end
        endfunction

        local function void add_header(bit [86:0] header);
            m2s_message_t message = '0;
            message.is_rwd = 1;
            message.header = header;
            message.enables = '1;
            owed_headers.push_back(message);
            chunks_taken.push_back(0);
            owed += rwd_chunks(header);
        endfunction

        // Messages of one accepted retryable flit (not a RETRY flit), in completion order.
        // error_text names a format or protocol error, in which case the flit releases no
        // message and leaves the chunks owed and the owed headers as they were.
        function void accept(body_t body, output m2s_message_t done [$], output string error_text,
                             output kind_t kind);
            m2s_message_t saved_headers [$] = owed_headers;
            int           saved_taken [$] = chunks_taken;
            int           saved_owed = owed;
            done.delete();
            error_text = "";
            if (owed >= 4) begin
                kind = KIND_DATA;
                for (int slot = 0; slot < 4; slot++)
                    take_chunk(body[128*slot +: 128], done);
                return;
            end
            if (body[0]) begin
                kind = (body[11:8] == LLCTRL_LLCRD && body[15:12] == 4'b0000) ? KIND_LLCRD : KIND_OTHER;
                if (kind == KIND_OTHER)
                    error_text = "control flit of unknown kind";
                return;
            end
            kind = KIND_HEADER;
            case (field_h(body))
                H_EMPTY: ;
                H_REQ: begin
                    m2s_message_t message = '0;
                    message.header = body[32 +: 87];
                    done.push_back(message);
                end
                H_RWD: add_header(body[32 +: 87]);
                default: error_text = "reserved H format";
            endcase
            for (int slot = 1; slot < 4 && error_text == ""; slot++) begin
                case (field_g(body, slot))
                    G_EMPTY: ;
                    G_REQ: begin
                        m2s_message_t message = '0;
                        message.header = body[128*slot +: 87];
                        done.push_back(message);
                    end
                    G_RWD: add_header(body[128*slot +: 87]);
                    G_DATA: begin
                        if (owed == 0)
                            error_text = $sformatf("data chunk in slot %0d with nothing owed", slot);
                        else
                            take_chunk(body[128*slot +: 128], done);
                    end
                    default: error_text = $sformatf("reserved G format in slot %0d", slot);
                endcase
            end
            if (error_text == "" && owed_headers.size() > 4)
                error_text = "more than four RwD headers owed data";
            if (error_text != "") begin
                owed_headers = saved_headers;
                chunks_taken = saved_taken;
                owed = saved_owed;
                done.delete();
            end
        endfunction
    endclass

    // Replay entries that an accepted flit frees. Its Ak counts even when the flit has a
    // protocol error, and an Ak above the unacknowledged flits frees them all and no more.
    function automatic longint acks_freed(body_t body, kind_t kind, longint unacked);
        longint ak = kind == KIND_DATA ? 0 : longint'(field_ak(body));
        return ak > unacked ? unacked : ak;
    endfunction

    // Replay entry SEC-DED, (128,120) per macro

    typedef enum int {
        ECC_CLEAN,
        ECC_CORRECTED,
        ECC_UNCORRECTABLE
    } ecc_status_t;

    function automatic bit is_power_of_two(int value);
        return value != 0 && (value & (value - 1)) == 0;
    endfunction

    // Hamming position of data bit index
    function automatic int data_position(int index);
        int count = 0;
        for (int position = 1; position < 128; position++) begin
            if (!is_power_of_two(position)) begin
                if (count == index)
                    return position;
                count++;
            end
        end
        return -1;
    endfunction

    function automatic bit [127:0] secded_encode(bit [119:0] data);
        bit [127:0] code = '0;
        int index = 0;
        for (int position = 1; position < 128; position++) begin
            if (!is_power_of_two(position)) begin
                code[position] = data[index];
                index++;
            end
        end
        for (int i = 0; i < 7; i++) begin
            bit parity = 0;
            for (int position = 1; position < 128; position++)
                if (!is_power_of_two(position) && position[i])
                    parity ^= code[position];
            code[1 << i] = parity;
        end
        code[0] = ^code[127:1];
        return code;
    endfunction

    function automatic void secded_decode(bit [127:0] code, output bit [119:0] data, output ecc_status_t status);
        bit [6:0] syndrome = '0;
        bit parity_wrong = ^code;
        int index = 0;
        for (int position = 1; position < 128; position++)
            if (code[position])
                syndrome ^= 7'(position);
        if (syndrome == 0 && !parity_wrong)
            status = ECC_CLEAN;
        else if (syndrome != 0 && parity_wrong) begin
            status = ECC_CORRECTED;
            code[syndrome] = !code[syndrome];
        end else if (syndrome != 0)
            status = ECC_UNCORRECTABLE;
        else
            status = ECC_CORRECTED;
        for (int position = 1; position < 128; position++) begin
            if (!is_power_of_two(position)) begin
                data[index] = code[position];
                index++;
            end
        end
    endfunction

    // Replay entry: body, CRC, sequence number, zeros; macro m holds bits [120m+119:120m]
    function automatic bit [599:0] replay_entry(flit_t flit, bit [7:0] seq);
        return {64'd0, seq, flit};
    endfunction

    function automatic bit [127:0] replay_word(bit [599:0] entry, int macro);
        return secded_encode(entry[120*macro +: 120]);
    endfunction

endpackage
