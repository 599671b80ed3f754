package srs_model;
  import srs_pkg::*;

  // Per-identifier arrays span all 32 identifiers, because Verilator loses pushes to an array of queues
  // whose size is not a power of two.
  localparam int ID_SPACE = 1 << ID_BITS;

  localparam int HUNT = 0;
  localparam int PRESYNC = 1;
  localparam int SYNC = 2;

  localparam int FRAME_DATA = 0;
  localparam int FRAME_IDLE = 1;
  localparam int FRAME_GARBAGE = 2;

  localparam int TX_HEADER = 0;
  localparam int TX_PAYLOAD = 1;
  localparam int TX_SKIP = 2;
  localparam int TX_LOST = 3;

  typedef struct {
    int kind;
    int length;
    bit bad_chec;
    bit bad_thec;
    bit bad_type;
  } frame_request_t;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      int unsigned value;
      if (limit <= 1) begin
        return 0;
      end
      value = next() % limit;
      return int'(value);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  class packet_record;
    int index;
    int ingress_trib;
    int serial;
    byte unsigned data[];
    bit [31:0] clients;
    int words;
    bit may_drop;
    bit may_vanish;
    bit delivered;
    bit removed;
    bit [31:0] pending_clients;
    int occupancy;
    longint cycle;
  endclass

  class srs_reference;
    random_source random;
    longint cycle;
    real time_ns;
    int errors;
    int error_prints;
    int notes;
    int print_limit;

    // configuration shadow
    int weight[ID_SPACE];
    int region_base[ID_SPACE];
    int region_last[ID_SPACE];
    int ingress_client[ID_SPACE];
    bit ingress_active[ID_SPACE];
    int egress_trib[ID_SPACE];
    bit ingress_enable;
    bit egress_enable;

    // map change windows and check strictness
    bit ingress_changing[ID_SPACE];
    bit [31:0] change_clients[ID_SPACE];
    bit change_vanish[ID_SPACE];
    bit [31:0] egress_allowed[ID_SPACE];
    bit reorder_tolerant[ID_SPACE];
    bit drops_possible[ID_SPACE];
    bit no_drain[ID_SPACE];

    // ingress sources
    byte unsigned pending[ID_SPACE][$];
    logic [42:0] source_scrambler[ID_SPACE];
    int source_sequence[ID_SPACE];
    longint sent_bytes[ID_SPACE];
    frame_request_t script[ID_SPACE][$];
    int length_list[ID_SPACE][$];
    bit generate_data[ID_SPACE];
    bit pace[ID_SPACE];
    int length_min[ID_SPACE];
    int length_max[ID_SPACE];
    int idle_min[ID_SPACE];
    int idle_max[ID_SPACE];
    int idles_due[ID_SPACE];
    int shared_lengths[$];
    int shared_index[ID_SPACE];
    bit use_shared_lengths;
    longint reserve_end[ID_SPACE][$];
    int reserve_words[ID_SPACE][$];
    int reserve_client[ID_SPACE][$];
    int frames_generated[ID_SPACE];
    longint data_end[ID_SPACE];

    // ingress receiver, as the specification describes the delineator and extractor
    int rx_state[ID_SPACE];
    longint rx_expected[ID_SPACE];
    byte unsigned rx_previous[ID_SPACE][3];
    bit rx_have_previous[ID_SPACE];
    longint rx_words[ID_SPACE];
    longint rx_hunt_word[ID_SPACE];
    longint rx_frame_start[ID_SPACE][$];
    longint rx_frame_end[ID_SPACE][$];
    bit rx_frame_hunted[ID_SPACE][$];
    byte unsigned rx_hunted_data[ID_SPACE][$];
    logic [42:0] rx_alternate[ID_SPACE];
    bit rx_alternate_valid[ID_SPACE];
    int thec_uncertain[ID_SPACE];
    byte unsigned rx_frame_data[ID_SPACE][$];
    bit rx_decided[ID_SPACE];
    bit [31:0] rx_clients[ID_SPACE];
    bit rx_may_drop[ID_SPACE];
    bit rx_vanish[ID_SPACE];
    logic [42:0] rx_descrambler[ID_SPACE];
    int chec_errors[ID_SPACE];
    int thec_errors[ID_SPACE];
    int offset_hits[16];
    int frames_delivered[ID_SPACE];

    // client queues
    packet_record records[$];
    int expected[ID_SPACE][$];
    int queued_words[ID_SPACE];
    int predicted_drops[ID_SPACE];
    int ambiguous_drops;
    int ambiguous_skipped;
    int skipped[ID_SPACE];
    int skipped_vanish[ID_SPACE];
    int enqueue_count[ID_SPACE];
    int last_enqueue[ID_SPACE][ID_SPACE];
    int packets_enqueued;

    // egress parser
    int tx_phase[ID_SPACE];
    byte unsigned tx_header[ID_SPACE][4];
    bit tx_header_window[ID_SPACE][4];
    int tx_header_count[ID_SPACE];
    int tx_remaining[ID_SPACE];
    byte unsigned tx_payload[ID_SPACE][$];
    logic [42:0] tx_descrambler[ID_SPACE];
    bit tx_unchecked[ID_SPACE];
    int idle_frames[ID_SPACE];
    int data_frames[ID_SPACE];
    int delivered_packets[ID_SPACE];
    longint delivered_bytes[ID_SPACE];
    longint last_delivery_cycle;

    // byte positions on the line (16 a cycle) of each tributary's data frame starts
    longint egress_position;
    longint header_position[ID_SPACE];
    longint frame_starts[ID_SPACE][$];

    // measurement
    bit window_open;
    longint window_words;
    longint window_idle_bytes;
    int window_idle_frames[ID_SPACE];
    longint window_packet_bytes[ID_SPACE];
    int window_packets[ID_SPACE];
    bit logging;
    int log_client[$];
    int log_trib[$];
    int log_record[$];

    function new(longint unsigned seed);
      random = new(seed);
      cycle = 0;
      time_ns = 0.0;
      errors = 0;
      error_prints = 0;
      notes = 0;
      print_limit = 40;
      use_shared_lengths = 0;
      for (int t = 0; t < CLIENTS; t++) begin
        generate_data[t] = 0;
        pace[t] = 0;
        length_min[t] = 64;
        length_max[t] = 64;
        idle_min[t] = 0;
        idle_max[t] = 0;
        idles_due[t] = 0;
        shared_index[t] = 0;
        frames_generated[t] = 0;
        source_sequence[t] = 0;
        reorder_tolerant[t] = 0;
        drops_possible[t] = 0;
        no_drain[t] = 0;
      end
      restart_sources();
      line_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (error_prints < print_limit) begin
        error_prints++;
        $display("BENCH ERROR at %0.3f ns (line cycle %0d): %s", time_ns, cycle, message);
      end
    endfunction

    function void note(string message);
      notes++;
      $display("NOTE at %0.3f ns (line cycle %0d): %s", time_ns, cycle, message);
    endfunction

    // register values after a line reset

    function void reset_configuration();
      for (int c = 0; c < CLIENTS; c++) begin
        weight[c] = 1;
        region_base[c] = 256 / CLIENTS * c;
        region_last[c] = 256 / CLIENTS * (c + 1) - 1;
        ingress_client[c] = c;
        ingress_active[c] = 1;
        egress_trib[c] = c;
        ingress_changing[c] = 0;
        change_clients[c] = 0;
        change_vanish[c] = 0;
        egress_allowed[c] = 32'h1 << c;
      end
      ingress_enable = 1;
      egress_enable = 1;
    endfunction

    function void restart_sources();
      for (int t = 0; t < CLIENTS; t++) begin
        pending[t].delete();
        script[t].delete();
        source_scrambler[t] = '0;
        sent_bytes[t] = 0;
        data_end[t] = 0;
        reserve_end[t].delete();
        reserve_words[t].delete();
        reserve_client[t].delete();
        idles_due[t] = 0;
      end
    endfunction

    // the line reset clears the receiver, the queues and the egress streams
    function void line_reset();
      reset_configuration();
      for (int t = 0; t < CLIENTS; t++) begin
        rx_state[t] = HUNT;
        rx_expected[t] = 0;
        rx_previous[t][0] = 0;
        rx_previous[t][1] = 0;
        rx_previous[t][2] = 0;
        rx_have_previous[t] = 0;
        rx_words[t] = 0;
        rx_hunt_word[t] = 0;
        rx_frame_start[t].delete();
        rx_frame_end[t].delete();
        rx_frame_hunted[t].delete();
        rx_hunted_data[t].delete();
        rx_alternate[t] = '0;
        rx_alternate_valid[t] = 0;
        thec_uncertain[t] = 0;
        rx_frame_data[t].delete();
        rx_decided[t] = 0;
        rx_descrambler[t] = '0;
        chec_errors[t] = 0;
        thec_errors[t] = 0;
        frames_delivered[t] = 0;
        expected[t].delete();
        queued_words[t] = 0;
        predicted_drops[t] = 0;
        skipped[t] = 0;
        skipped_vanish[t] = 0;
        enqueue_count[t] = 0;
        for (int u = 0; u < CLIENTS; u++) begin
          last_enqueue[t][u] = -1;
        end
        tx_phase[t] = TX_HEADER;
        tx_header_count[t] = 0;
        tx_remaining[t] = 0;
        tx_payload[t].delete();
        tx_descrambler[t] = '0;
        tx_unchecked[t] = 0;
        idle_frames[t] = 0;
        data_frames[t] = 0;
        frame_starts[t].delete();
        window_idle_frames[t] = 0;
        window_packet_bytes[t] = 0;
        window_packets[t] = 0;
        reserve_end[t].delete();
        reserve_words[t].delete();
        reserve_client[t].delete();
      end
      for (int i = 0; i < records.size(); i++) begin
        records[i].removed = 1;
      end
      ambiguous_drops = 0;
      ambiguous_skipped = 0;
      window_open = 0;
      window_words = 0;
      window_idle_bytes = 0;
      last_delivery_cycle = cycle;
    endfunction

    function int packet_limit(int c);
      int rows;
      int limit;
      rows = region_last[c] - region_base[c] + 1;
      limit = (8 * rows - 1) * 16;
      if (limit > MAX_PACKET_BYTES) begin
        limit = MAX_PACKET_BYTES;
      end
      return limit;
    endfunction

    function int capacity_words(int c);
      return 8 * (region_last[c] - region_base[c] + 1);
    endfunction

    static function int packet_words(int length);
      return 1 + (length + 15) / 16;
    endfunction

    // scrambler, x^43 + 1 over scrambled bits, most significant bit first
    static function byte unsigned scramble_byte(logic [42:0] history, byte unsigned data);
      return data ^ history[42:35];
    endfunction

    static function logic [42:0] advance(logic [42:0] history, byte unsigned scrambled);
      return {history[34:0], scrambled};
    endfunction

    function byte unsigned scramble_source(int t, byte unsigned data);
      byte unsigned result;
      result = scramble_byte(source_scrambler[t], data);
      source_scrambler[t] = advance(source_scrambler[t], result);
      return result;
    endfunction

    // ingress generation

    function void append_idle(int t);
      logic [31:0] core;
      core = CORE_HEADER_SCRAMBLE;
      for (int i = 0; i < 4; i++) begin
        pending[t].push_back(core[31 - 8 * i -: 8]);
      end
    endfunction

    function void append_garbage(int t, int count);
      for (int i = 0; i < count; i++) begin
        pending[t].push_back(8'(random.below(256)));
      end
      data_end[t] = sent_bytes[t] + pending[t].size();
    endfunction

    function void append_data(int t, int length, bit bad_chec, bit bad_thec, bit bad_type);
      logic [15:0] pli;
      logic [31:0] core;
      logic [15:0] type_field;
      logic [31:0] type_header;
      byte unsigned plain;
      int serial;
      pli = 16'(length + 4);
      core = {pli, crc16_field(pli)} ^ CORE_HEADER_SCRAMBLE;
      if (bad_chec) begin
        core = core ^ (32'h1 << random.below(32));
      end
      for (int i = 0; i < 4; i++) begin
        pending[t].push_back(core[31 - 8 * i -: 8]);
      end

      type_field = bad_type ? 16'h0002 : CLIENT_DATA_TYPE;
      type_header = {type_field, crc16_field(type_field)};
      if (bad_thec) begin
        type_header = type_header ^ (32'h1 << random.below(16));
      end
      for (int i = 0; i < 4; i++) begin
        plain = type_header[31 - 8 * i -: 8];
        pending[t].push_back(scramble_source(t, plain));
      end

      // tag: tributary, serial, length, then a pattern
      serial = source_sequence[t];
      source_sequence[t]++;
      for (int i = 0; i < length; i++) begin
        case (i)
          0: plain = 8'(t);
          1: plain = 8'(serial >> 8);
          2: plain = 8'(serial);
          3: plain = 8'(length >> 8);
          4: plain = 8'(length);
          default: plain = 8'(random.below(256));
        endcase
        pending[t].push_back(scramble_source(t, plain));
      end
      frames_generated[t]++;
      data_end[t] = sent_bytes[t] + pending[t].size();
    endfunction

    function int next_length(int t, bit take);
      int length;
      if (length_list[t].size() > 0) begin
        length = length_list[t][0];
        if (take) begin
          void'(length_list[t].pop_front());
        end
      end else if (use_shared_lengths) begin
        length = shared_lengths[shared_index[t] % shared_lengths.size()];
        if (take) begin
          shared_index[t]++;
        end
      end else begin
        if (!take) begin
          return -1;
        end
        length = random.range(length_min[t], length_max[t]);
      end
      return length;
    endfunction

    function int outstanding_words(int c);
      int total;
      total = queued_words[c];
      for (int t = 0; t < CLIENTS; t++) begin
        for (int k = 0; k < reserve_client[t].size(); k++) begin
          if (reserve_client[t][k] == c) begin
            total += reserve_words[t][k];
          end
        end
      end
      return total;
    endfunction

    function void generate_more(int t);
      frame_request_t request;
      int length;
      int c;
      int words;
      if (script[t].size() > 0) begin
        request = script[t].pop_front();
        case (request.kind)
          FRAME_IDLE: append_idle(t);
          FRAME_GARBAGE: append_garbage(t, request.length);
          default: append_data(t, request.length, request.bad_chec, request.bad_thec, request.bad_type);
        endcase
        return;
      end
      if (!generate_data[t]) begin
        append_idle(t);
        return;
      end
      if (idles_due[t] > 0) begin
        idles_due[t]--;
        append_idle(t);
        return;
      end

      // hold the packet back with idle frames while its queue could not take it
      length = next_length(t, 0);
      if (length < 0) begin
        length = next_length(t, 1);
        length_list[t].push_front(length);
      end
      c = ingress_client[t];
      words = packet_words(length);
      if (pace[t] && ingress_active[t] && length >= MIN_PACKET_BYTES && length <= packet_limit(c)) begin
        if (outstanding_words(c) + words > capacity_words(c)) begin
          append_idle(t);
          return;
        end
        reserve_end[t].push_back(sent_bytes[t] + pending[t].size() + 8 + length);
        reserve_words[t].push_back(words);
        reserve_client[t].push_back(c);
      end
      length = next_length(t, 1);
      append_data(t, length, 0, 0, 0);
      idles_due[t] = random.range(idle_min[t], idle_max[t]);
    endfunction

    // next word of a tributary, taken by the receiver when the block accepts it
    function logic [127:0] send_word(int t, bit accepted);
      logic [127:0] word;
      while (pending[t].size() < 16) begin
        generate_more(t);
      end
      for (int i = 0; i < 16; i++) begin
        word[127 - 8 * i -: 8] = pending[t].pop_front();
      end
      sent_bytes[t] += 16;
      if (accepted) begin
        receive_word(t, word);
      end
      while (reserve_end[t].size() > 0 && reserve_end[t][0] <= sent_bytes[t]) begin
        void'(reserve_end[t].pop_front());
        void'(reserve_words[t].pop_front());
        void'(reserve_client[t].pop_front());
      end
      return word;
    endfunction

    function bit data_pending(int t);
      return script[t].size() > 0 || sent_bytes[t] < data_end[t];
    endfunction

    // ingress receiver

    static function bit header_valid(const ref byte unsigned window[19], input int offset);
      logic [31:0] core;
      for (int i = 0; i < 4; i++) begin
        core[31 - 8 * i -: 8] = window[3 + offset + i];
      end
      core = core ^ CORE_HEADER_SCRAMBLE;
      return crc16_field(core[31:16]) == core[15:0];
    endfunction

    static function int header_pli(const ref byte unsigned window[19], input int offset);
      logic [15:0] pli;
      pli = {window[3 + offset], window[4 + offset]} ^ CORE_HEADER_SCRAMBLE[31:16];
      return int'(pli);
    endfunction

    function void receive_word(int t, logic [127:0] word);
      byte unsigned window[19];
      longint base;
      int offset;
      int pli;
      longint low;
      longint high;
      base = rx_words[t] * 16;
      for (int i = 0; i < 3; i++) begin
        window[i] = rx_previous[t][i];
      end
      for (int i = 0; i < 16; i++) begin
        window[3 + i] = word[127 - 8 * i -: 8];
      end

      // hunt, lowest valid offset first
      if (rx_state[t] == HUNT && rx_words[t] >= rx_hunt_word[t]) begin
        offset = -3;
        if (!rx_have_previous[t]) begin
          if (header_valid(window, -3) || header_valid(window, -2) || header_valid(window, -1)) begin
            note($sformatf("tributary %0d: a straddling header after reset would be valid with zero history", t));
          end
          offset = 0;
        end
        while (offset <= 12 && !header_valid(window, offset)) begin
          offset++;
        end
        if (offset <= 12) begin
          rx_state[t] = PRESYNC;
          pli = header_pli(window, offset);
          rx_expected[t] = base + offset + 4 + pli;
          if (pli >= 4) begin
            rx_frame_start[t].push_back(base + offset + 4);
            rx_frame_end[t].push_back(base + offset + 4 + pli);
            rx_frame_hunted[t].push_back(1);
          end
        end
      end

      // chase the expected headers that end in this word
      while (rx_state[t] != HUNT && rx_expected[t] + 3 <= base + 15) begin
        offset = int'(rx_expected[t] - base);
        if (header_valid(window, offset)) begin
          pli = header_pli(window, offset);
          rx_state[t] = SYNC;
          offset_hits[offset + 3]++;
          if (pli >= 4) begin
            rx_frame_start[t].push_back(rx_expected[t] + 4);
            rx_frame_end[t].push_back(rx_expected[t] + 4 + pli);
            rx_frame_hunted[t].push_back(0);
          end
          rx_expected[t] += 4 + pli;
        end else begin
          chec_errors[t]++;
          rx_state[t] = HUNT;
          rx_hunt_word[t] = rx_words[t] + 1;
        end
      end

      // payload bytes of delivered frames
      while (rx_frame_start[t].size() > 0) begin
        low = rx_frame_start[t][0] > base ? rx_frame_start[t][0] : base;
        high = rx_frame_end[t][0] < base + 16 ? rx_frame_end[t][0] : base + 16;
        for (longint position = low; position < high; position++) begin
          if (rx_frame_hunted[t][0]) begin
            rx_hunted_data[t].push_back(window[3 + position - base]);
            continue;
          end
          rx_frame_data[t].push_back(window[3 + position - base]);
          if (rx_frame_data[t].size() == 4 && !rx_decided[t]) begin
            decide_client(t);
          end
        end
        if (rx_frame_end[t][0] <= base + 16) begin
          if (rx_frame_hunted[t][0]) begin
            finish_hunted_frame(t);
          end else begin
            finish_ingress_frame(t);
          end
          void'(rx_frame_start[t].pop_front());
          void'(rx_frame_end[t].pop_front());
          void'(rx_frame_hunted[t].pop_front());
        end else begin
          break;
        end
      end

      for (int i = 0; i < 3; i++) begin
        rx_previous[t][i] = window[16 + i];
      end
      rx_have_previous[t] = 1;
      rx_words[t]++;
    endfunction

    // the client is fixed when the type header is checked
    function void decide_client(int t);
      int c;
      rx_decided[t] = 1;
      c = ingress_client[t];
      if (ingress_changing[t]) begin
        rx_clients[t] = change_clients[t];
        rx_may_drop[t] = 1;
        rx_vanish[t] = change_vanish[t];
      end else begin
        rx_clients[t] = ingress_active[t] ? (32'h1 << c) : 32'h0;
        rx_may_drop[t] = ingress_active[t] ? drops_possible[c] : 1'b0;
        rx_vanish[t] = 0;
      end
    endfunction

    // The frame found in hunt is not delivered. Whether its payload advances the descrambler is not stated,
    // so the frame after it is judged with both states.
    function void finish_hunted_frame(int t);
      rx_alternate[t] = rx_descrambler[t];
      for (int i = 0; i < rx_hunted_data[t].size(); i++) begin
        rx_alternate[t] = advance(rx_alternate[t], rx_hunted_data[t][i]);
      end
      rx_hunted_data[t].delete();
      rx_alternate_valid[t] = 1;
    endfunction

    static function bit type_header_good(const ref byte unsigned plain[]);
      logic [15:0] type_field;
      logic [15:0] thec;
      type_field = {plain[0], plain[1]};
      thec = {plain[2], plain[3]};
      return type_field == CLIENT_DATA_TYPE && thec == crc16_field(type_field);
    endfunction

    function void finish_ingress_frame(int t);
      byte unsigned plain[];
      byte unsigned other[];
      bit good;
      bit other_good;
      int length;
      plain = new[rx_frame_data[t].size()];
      other = new[rx_frame_data[t].size()];
      for (int i = 0; i < plain.size(); i++) begin
        other[i] = scramble_byte(rx_alternate[t], rx_frame_data[t][i]);
        plain[i] = scramble_byte(rx_descrambler[t], rx_frame_data[t][i]);
        rx_alternate[t] = advance(rx_alternate[t], rx_frame_data[t][i]);
        rx_descrambler[t] = advance(rx_descrambler[t], rx_frame_data[t][i]);
      end
      rx_frame_data[t].delete();
      if (!rx_decided[t]) begin
        decide_client(t);
      end
      rx_decided[t] = 0;
      good = type_header_good(plain);
      other_good = rx_alternate_valid[t] && type_header_good(other);
      if (rx_alternate_valid[t] && good != other_good) begin
        thec_uncertain[t]++;
        rx_may_drop[t] = 1;
        rx_vanish[t] = 1;
        if (other_good) begin
          plain = other;
          good = 1;
        end
      end
      rx_alternate_valid[t] = 0;
      if (!good) begin
        thec_errors[t]++;
        return;
      end
      frames_delivered[t]++;
      length = plain.size() - 4;
      route_packet(t, plain, length);
    endfunction

    function void route_packet(int t, const ref byte unsigned plain[], input int length);
      packet_record record;
      int first;
      int count;
      if (rx_clients[t] == 0) begin
        return;
      end
      first = 0;
      count = 0;
      for (int c = CLIENTS - 1; c >= 0; c--) begin
        if (rx_clients[t][c]) begin
          first = c;
          count++;
        end
      end
      // a packet under 8 bytes (PLI 5 to 11) is discarded at ingress without a count
      if (length < 8) begin
        return;
      end
      if (length < MIN_PACKET_BYTES || length > packet_limit(first)) begin
        if (count == 1 && !rx_vanish[t]) begin
          predicted_drops[first]++;
        end else begin
          ambiguous_drops++;
        end
        return;
      end
      record = new;
      record.index = records.size();
      record.ingress_trib = t;
      record.serial = {plain[5], plain[6]};
      record.data = new[length];
      for (int i = 0; i < length; i++) begin
        record.data[i] = plain[4 + i];
      end
      record.clients = rx_clients[t];
      record.pending_clients = rx_clients[t];
      record.occupancy = outstanding_words(first) + (pace[t] ? 0 : packet_words(length));
      record.words = packet_words(length);
      record.may_drop = rx_may_drop[t] || count > 1;
      record.may_vanish = rx_vanish[t];
      record.delivered = 0;
      record.removed = 0;
      record.cycle = cycle;
      records.push_back(record);
      packets_enqueued++;
      for (int c = 0; c < CLIENTS; c++) begin
        if (record.clients[c]) begin
          enqueue_count[c]++;
          expected[c].push_back(record.index);
          queued_words[c] += record.words;
        end
      end
    endfunction

    // egress parser

    function void egress_word(int t, logic [127:0] word);
      for (int i = 0; i < 16; i++) begin
        egress_position = 16 * cycle + i;
        egress_byte(t, word[127 - 8 * i -: 8]);
      end
      if (window_open) begin
        window_words++;
      end
    endfunction

    function void egress_byte(int t, byte unsigned value);
      logic [31:0] core;
      logic [15:0] pli;
      case (tx_phase[t])
        TX_HEADER, TX_LOST: begin
          if (tx_phase[t] == TX_LOST && tx_header_count[t] == 4) begin
            for (int i = 0; i < 3; i++) begin
              tx_header[t][i] = tx_header[t][i + 1];
              tx_header_window[t][i] = tx_header_window[t][i + 1];
            end
            tx_header_count[t] = 3;
          end
          if (tx_header_count[t] == 0) begin
            header_position[t] = egress_position;
          end
          tx_header[t][tx_header_count[t]] = value;
          tx_header_window[t][tx_header_count[t]] = window_open;
          tx_header_count[t]++;
          if (tx_header_count[t] < 4) begin
            return;
          end
          core = {tx_header[t][0], tx_header[t][1], tx_header[t][2], tx_header[t][3]} ^ CORE_HEADER_SCRAMBLE;
          pli = core[31:16];
          if (core[15:0] != crc16_field(pli)) begin
            if (tx_phase[t] == TX_HEADER) begin
              fail($sformatf("egress tributary %0d: core header %08h has a cHEC error", t, core ^ CORE_HEADER_SCRAMBLE));
              tx_phase[t] = TX_LOST;
              tx_unchecked[t] = 1;
            end
            return;
          end
          tx_header_count[t] = 0;
          if (pli == 0) begin
            idle_frames[t]++;
            if (window_open) begin
              window_idle_frames[t]++;
            end
            for (int i = 0; i < 4; i++) begin
              if (tx_header_window[t][i]) begin
                window_idle_bytes++;
              end
            end
            tx_phase[t] = TX_HEADER;
          end else if (pli < 4) begin
            fail($sformatf("egress tributary %0d: control frame with PLI %0d", t, pli));
            tx_remaining[t] = pli;
            tx_phase[t] = TX_SKIP;
          end else begin
            tx_remaining[t] = pli;
            tx_payload[t].delete();
            tx_phase[t] = TX_PAYLOAD;
            data_frames[t]++;
            frame_starts[t].push_back(header_position[t]);
          end
        end
        TX_SKIP: begin
          tx_remaining[t]--;
          if (tx_remaining[t] == 0) begin
            tx_phase[t] = TX_HEADER;
          end
        end
        default: begin
          tx_payload[t].push_back(scramble_byte(tx_descrambler[t], value));
          tx_descrambler[t] = advance(tx_descrambler[t], value);
          tx_remaining[t]--;
          if (tx_remaining[t] == 0) begin
            finish_egress_frame(t);
            tx_phase[t] = TX_HEADER;
          end
        end
      endcase
    endfunction

    function void finish_egress_frame(int t);
      byte unsigned packet[];
      logic [15:0] type_field;
      logic [15:0] thec;
      int length;
      if (tx_unchecked[t]) begin
        tx_unchecked[t] = 0;
        return;
      end
      type_field = {tx_payload[t][0], tx_payload[t][1]};
      thec = {tx_payload[t][2], tx_payload[t][3]};
      if (type_field != CLIENT_DATA_TYPE || thec != crc16_field(type_field)) begin
        fail($sformatf("egress tributary %0d: type header %04h %04h, expected 0001 %04h", t, type_field, thec, crc16_field(CLIENT_DATA_TYPE)));
      end
      length = tx_payload[t].size() - 4;
      packet = new[length];
      for (int i = 0; i < length; i++) begin
        packet[i] = tx_payload[t][4 + i];
      end
      tx_payload[t].delete();
      if (length < MIN_PACKET_BYTES || length > MAX_PACKET_BYTES) begin
        fail($sformatf("egress tributary %0d: packet of %0d bytes is outside 64 to 1536", t, length));
      end
      match_packet(t, packet);
    endfunction

    static function bit same_data(const ref byte unsigned a[], const ref byte unsigned b[]);
      if (a.size() != b.size()) begin
        return 0;
      end
      for (int i = 0; i < a.size(); i++) begin
        if (a[i] != b[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    static function string describe(const ref byte unsigned data[]);
      if (data.size() < 5) begin
        return $sformatf("%0d bytes", data.size());
      end
      return $sformatf("%0d bytes, tag tributary %0d serial %0d length %0d", data.size(), data[0], {data[1], data[2]}, {data[3], data[4]});
    endfunction

    function bit waiting_in(packet_record record, int c);
      return !record.delivered && !record.removed && record.pending_clients[c];
    endfunction

    function void match_packet(int t, byte unsigned packet[]);
      packet_record record;
      int position;
      string heads;
      for (int c = 0; c < CLIENTS; c++) begin
        if (!egress_allowed[c][t]) begin
          continue;
        end
        position = -1;
        for (int k = 0; k < expected[c].size(); k++) begin
          record = records[expected[c][k]];
          if (!waiting_in(record, c)) begin
            continue;
          end
          if (same_data(record.data, packet)) begin
            position = k;
            break;
          end
        end
        if (position < 0) begin
          continue;
        end

        // packets passed over were dropped, unless another tributary may still send them
        if (!reorder_tolerant[c]) begin
          for (int k = 0; k < position; k++) begin
            record = records[expected[c][k]];
            if (!waiting_in(record, c)) begin
              continue;
            end
            record.pending_clients[c] = 0;
            if ($countones(record.clients) > 1) begin
              if (record.pending_clients == 0) begin
                record.removed = 1;
                ambiguous_skipped++;
                release_words(record);
              end
              continue;
            end
            if (!record.may_drop) begin
              fail($sformatf("client %0d: packet (%s) was lost or overtaken by the packet on egress tributary %0d; its queue held at most %0d of %0d words with it",
                c, describe(record.data), t, record.occupancy, capacity_words(c)));
            end
            record.removed = 1;
            if (record.may_vanish) begin
              skipped_vanish[c]++;
            end else begin
              skipped[c]++;
            end
            release_words(record);
          end
        end
        record = records[expected[c][position]];
        if (record.index <= last_enqueue[c][t]) begin
          fail($sformatf("client %0d: packet (%s) left tributary %0d out of order", c, describe(record.data), t));
        end
        last_enqueue[c][t] = record.index;
        record.delivered = 1;
        release_words(record);
        while (expected[c].size() > 0 && !waiting_in(records[expected[c][0]], c)) begin
          void'(expected[c].pop_front());
        end
        delivered_packets[c]++;
        delivered_bytes[c] += packet.size();
        last_delivery_cycle = cycle;
        if (window_open) begin
          window_packet_bytes[c] += packet.size();
          window_packets[c]++;
        end
        if (logging) begin
          log_client.push_back(c);
          log_trib.push_back(t);
          log_record.push_back(record.index);
        end
        return;
      end

      heads = "";
      for (int c = 0; c < CLIENTS; c++) begin
        if (egress_allowed[c][t] && expected[c].size() > 0) begin
          record = records[expected[c][0]];
          heads = {heads, $sformatf(" client %0d expects (%s);", c, describe(record.data))};
        end
      end
      fail($sformatf("egress tributary %0d: unexpected or corrupted packet (%s).%s", t, describe(packet), heads));
    endfunction

    function void release_words(packet_record record);
      for (int c = 0; c < CLIENTS; c++) begin
        if (record.clients[c]) begin
          queued_words[c] -= record.words;
        end
      end
    endfunction

    // map changes, bracketed by the testbench around the register write

    function void begin_ingress_change(int t, int client, bit active);
      change_clients[t] = (ingress_active[t] ? (32'h1 << ingress_client[t]) : 32'h0) | (active ? (32'h1 << client) : 32'h0);
      change_vanish[t] = !ingress_active[t] || !active;
      ingress_changing[t] = 1;
      ingress_client[t] = client;
      ingress_active[t] = active;
    endfunction

    function void end_ingress_change(int t);
      ingress_changing[t] = 0;
    endfunction

    function void begin_egress_change(int c, int trib);
      egress_allowed[c] = egress_allowed[c] | (32'h1 << trib);
      egress_trib[c] = trib;
      reorder_tolerant[c] = 1;
    endfunction

    function void end_egress_change(int c);
      egress_allowed[c] = 32'h1 << egress_trib[c];
    endfunction

    // accounting

    function int undelivered(int c);
      int count;
      count = 0;
      for (int k = 0; k < expected[c].size(); k++) begin
        if (waiting_in(records[expected[c][k]], c)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int undelivered_total();
      int count;
      count = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        if (!no_drain[c]) begin
          count += undelivered(c);
        end
      end
      return count;
    endfunction

    // drops counted on each client against the packets that never left
    function void check_drops(int drops[CLIENTS]);
      int low[CLIENTS];
      int high[CLIENTS];
      int total_low;
      int total_high;
      int total;
      bit single;
      bit counted;
      packet_record record;
      total_low = ambiguous_skipped;
      total_high = ambiguous_skipped + ambiguous_drops;
      total = 0;
      for (int c = 0; c < CLIENTS; c++) begin
        low[c] = predicted_drops[c] + skipped[c];
        high[c] = low[c] + ambiguous_drops + ambiguous_skipped + skipped_vanish[c];
        total += drops[c];
        total_low += low[c];
        total_high += low[c] + skipped_vanish[c];
      end
      for (int i = 0; i < records.size(); i++) begin
        record = records[i];
        if (record.delivered || record.removed) begin
          continue;
        end
        if (!record.may_drop) begin
          fail($sformatf("packet (%s) was never delivered", describe(record.data)));
          continue;
        end
        single = $countones(record.clients) == 1;
        counted = !record.may_vanish;
        for (int c = 0; c < CLIENTS; c++) begin
          if (record.clients[c]) begin
            if (no_drain[c]) begin
              counted = 0;
            end else if (single && counted) begin
              low[c]++;
            end
            high[c]++;
          end
        end
        if (counted) begin
          total_low++;
        end
        total_high++;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (drops[c] < low[c] || drops[c] > high[c]) begin
          fail($sformatf("DROPS %0d is %0d, expected %0d to %0d", c, drops[c], low[c], high[c]));
        end
      end
      if (total < total_low || total > total_high) begin
        fail($sformatf("DROPS total is %0d, expected %0d to %0d", total, total_low, total_high));
      end
    endfunction

    function int packets_sent_to(int c);
      return enqueue_count[c] + predicted_drops[c];
    endfunction
  endclass

endpackage
