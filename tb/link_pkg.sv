// Link packet format

package link_pkg;

    localparam bit [2:0] CMD_NULL = 3'd0;
    localparam bit [2:0] CMD_INIT = 3'd1;
    localparam bit [2:0] CMD_READ = 3'd2;
    localparam bit [2:0] CMD_WRITE = 3'd3;
    localparam bit [2:0] CMD_READ_RESP = 3'd4;
    localparam bit [2:0] CMD_WRITE_RESP = 3'd5;
    localparam bit [2:0] CMD_ERROR_RESP = 3'd6;
    localparam bit [2:0] CMD_RESERVED = 3'd7;

    localparam int COUNT_MODULO = 4096;
    localparam int US_BUFFER_WORDS = 16;
    localparam int DS_BUFFER_WORDS = 512;
    localparam int BIGGEST_PACKET = 6;

    // Link start, in cycles
    localparam int FIRST_REQUEST_CYCLES = 240;
    localparam int REQUEST_INTERVAL = 256;
    localparam int ANSWER_GUARD = 128;
    localparam int ANSWER_LIMIT = 96;
    localparam int INIT_BEATS = 16;

    typedef struct {
        bit [2:0] cube;
        bit [2:0] command;
        bit [2:0] length;
        bit vault;
        bit bank;
        bit [9:0] address;
        bit [7:0] tag;
        bit answer;
        bit [63:0] data[4];
        // Wire errors, applied after the CRC is formed
        int flip_beat;
        bit [7:0] flip_mask;
        int extra_frame_beat;
        bit no_frame;
        // Beat, counted from the frame, where the CRC run on over the idle beats after the tail must come out good
        int idle_crc_beat;
        // Added to the returned count in this packet's tail only
        int returned_offset;
        // Timestamps of the first and last beat at the pins
        realtime first_time;
        realtime last_time;
        bit cut_null;
    } packet_t;

    function automatic packet_t blank_packet();
        packet_t packet;
        packet.cube = 0;
        packet.command = CMD_NULL;
        packet.length = 0;
        packet.vault = 0;
        packet.bank = 0;
        packet.address = 0;
        packet.tag = 0;
        packet.answer = 0;
        for (int i = 0; i < 4; i++) packet.data[i] = 0;
        packet.flip_beat = -1;
        packet.flip_mask = 0;
        packet.extra_frame_beat = -1;
        packet.no_frame = 0;
        packet.idle_crc_beat = -1;
        packet.returned_offset = 0;
        packet.first_time = 0;
        packet.last_time = 0;
        packet.cut_null = 0;
        return packet;
    endfunction

    function automatic string command_name(bit [2:0] command);
        case (command)
            CMD_NULL: return "NULL";
            CMD_INIT: return "INIT";
            CMD_READ: return "READ";
            CMD_WRITE: return "WRITE";
            CMD_READ_RESP: return "READ_RESP";
            CMD_WRITE_RESP: return "WRITE_RESP";
            CMD_ERROR_RESP: return "ERROR_RESP";
            default: return "RESERVED";
        endcase
    endfunction

    // Data words carried by a command
    function automatic int data_words(bit [2:0] command, bit [2:0] length);
        if (command == CMD_WRITE || command == CMD_READ_RESP) return int'(length);
        return 0;
    endfunction

    function automatic bit length_valid(bit [2:0] command, bit [2:0] length);
        if (command == CMD_READ || command == CMD_WRITE || command == CMD_READ_RESP) return length >= 1 && length <= 4;
        return length == 0;
    endfunction

    function automatic int packet_words(packet_t packet);
        return data_words(packet.command, packet.length) + 2;
    endfunction

    function automatic bit is_request(bit [2:0] command);
        return command == CMD_READ || command == CMD_WRITE;
    endfunction

    function automatic bit is_response(bit [2:0] command);
        return command == CMD_READ_RESP || command == CMD_WRITE_RESP || command == CMD_ERROR_RESP;
    endfunction

    function automatic bit [63:0] header_word(packet_t packet);
        bit [63:0] word;
        word = 0;
        word[2:0] = packet.cube;
        word[5:3] = packet.command;
        word[8:6] = packet.length;
        word[9] = packet.vault;
        word[10] = packet.bank;
        word[20:11] = packet.address;
        word[28:21] = packet.tag;
        word[29] = packet.command == CMD_INIT ? packet.answer : 1'b0;
        return word;
    endfunction

    function automatic packet_t parse_header(bit [63:0] word);
        packet_t packet;
        packet = blank_packet();
        packet.cube = word[2:0];
        packet.command = word[5:3];
        packet.length = word[8:6];
        packet.vault = word[9];
        packet.bank = word[10];
        packet.address = word[20:11];
        packet.tag = word[28:21];
        packet.answer = word[29];
        return packet;
    endfunction

    // IEEE 802.3 CRC-32, reflected, one byte
    function automatic bit [31:0] crc_step(bit [31:0] crc, bit [7:0] value);
        crc = crc ^ {24'd0, value};
        for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        return crc;
    endfunction

    // The same step backwards, from the CRC after a byte to the CRC before it
    function automatic bit [31:0] crc_unstep(bit [31:0] crc, bit [7:0] value);
        for (int i = 0; i < 8; i++) crc = crc[31] ? (((crc ^ 32'hEDB88320) << 1) | 32'd1) : (crc << 1);
        return crc ^ {24'd0, value};
    endfunction

    function automatic bit [31:0] crc_of(bit [7:0] bytes[$]);
        bit [31:0] crc;
        crc = 32'hFFFFFFFF;
        foreach (bytes[i]) crc = crc_step(crc, bytes[i]);
        return ~crc;
    endfunction

    // Signed distance of two running counts
    function automatic int count_difference(bit [11:0] later, bit [11:0] earlier);
        bit [11:0] raw;
        raw = later - earlier;
        return raw >= 12'd2048 ? int'(raw) - COUNT_MODULO : int'(raw);
    endfunction

    function automatic bit [11:0] wrap(int value);
        return 12'(value);
    endfunction

    function automatic string describe(packet_t packet);
        if (packet.command == CMD_INIT && packet.answer) return "INIT answer";
        if (packet.command == CMD_INIT) return "INIT request";
        return $sformatf("%s cube %0d len %0d v%0d b%0d addr %0d tag %0d", command_name(packet.command), packet.cube,
                         packet.length, packet.vault, packet.bank, packet.address, packet.tag);
    endfunction

endpackage
