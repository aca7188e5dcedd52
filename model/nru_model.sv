// Reference model of the name interner and namespace resolver
package nru_model_pkg;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    bit [127:0] data;
    bit         header;
    bit         last;
  } export_word_t;

  typedef struct {
    bit [27:0] result;
    int        epoch;
    string     text;
    int        length;
    int        beats;
  } result_entry_t;

  typedef enum int {BIND_ID, BIND_NONE, BIND_UNRESOLVED} binding_kind_e;

  typedef struct {
    bit [55:0]     prefix;
    binding_kind_e kind;
    int            id;
    int            depth;
  } binding_t;

  localparam int MAX_LANES     = 4;
  localparam int TABLE_SETS    = 512;
  localparam int TABLE_IDS     = 1024;
  localparam int STACK_ENTRIES = 32;
  localparam int DEPTH_LIMIT   = 63;
  localparam int DEPTH_MAX     = 255;
  localparam int URI_BEATS     = 4;

  localparam int KNOWN        = 0;
  localparam int NEW          = 1;
  localparam int NOT_INTERNED = 2;
  localparam int TOO_LONG     = 3;

  localparam int NS_BOUND      = 0;
  localparam int NS_NONE       = 1;
  localparam int NS_UNBOUND    = 2;
  localparam int NS_UNRESOLVED = 3;

  localparam string XML_URI = "http://www.w3.org/XML/1998/namespace";

  // Fingerprint

  function automatic bit [63:0] rotl(bit [63:0] x, int amount);
    /* verilator no_inline_task */
    return (x << amount) | (x >> (64 - amount));
  endfunction

  function automatic bit [63:0] substitute(bit [63:0] x);
    /* verilator no_inline_task */
    bit [3:0] sbox [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                            4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
    bit [63:0] y;
    for (int i = 0; i < 16; i++) y[4*i +: 4] = sbox[x[4*i +: 4]];
    return y;
  endfunction

  function automatic bit [63:0] mix(bit [63:0] x);
    /* verilator no_inline_task */
    return x ^ rotl(x, 11) ^ rotl(x, 50);
  endfunction

  function automatic bit [63:0] fp_round(bit [63:0] x);
    /* verilator no_inline_task */
    return mix(substitute(x));
  endfunction

  function automatic bit [63:0] beat_digest(byte_queue_t text, int first, int count);
    /* verilator no_inline_task */
    bit [63:0] keys [4] = '{64'h243F6A8885A308D3, 64'h13198A2E03707344,
                            64'hA4093822299F31D0, 64'h082EFA98EC4E6C89};
    bit [63:0] words [4];
    bit [63:0] combined;
    for (int q = 0; q < 4; q++) begin
      words[q] = '0;
      for (int b = 0; b < 8; b++)
        if (8*q + b < count) words[q][8*b +: 8] = text[first + 8*q + b];
      words[q] = mix(substitute(words[q] ^ keys[q]));
    end
    combined = words[0] ^ rotl(words[1], 16) ^ rotl(words[2], 32) ^ rotl(words[3], 48)
             ^ 64'(count);
    return fp_round(combined);
  endfunction

  function automatic bit [63:0] chain_state(byte_queue_t text, int beats);
    /* verilator no_inline_task */
    bit [63:0] state = 64'h452821E638D01377;
    for (int k = 0; k < beats; k++) begin
      int count = (k == beats - 1) ? text.size() - 32*k : 32;
      state = fp_round(state ^ beat_digest(text, 32*k, count));
    end
    return state;
  endfunction

  // A URI sent with an empty last beat after full beats is hashed over the beats as sent
  function automatic bit [55:0] fingerprint(byte_queue_t text, int beats = 0);
    /* verilator no_inline_task */
    bit [63:0] state;
    if (beats == 0) beats = (text.size() == 0) ? 1 : (text.size() + 31) / 32;
    state = fp_round(chain_state(text, beats) ^ 64'hBE5466CF34E90C6C);
    return state[55:0];
  endfunction

  function automatic byte_queue_t to_bytes(string text);
    /* verilator no_inline_task */
    byte_queue_t result;
    for (int i = 0; i < text.len(); i++) result.push_back(text[i]);
    return result;
  endfunction

  function automatic string hex_text(byte_queue_t bytes);
    /* verilator no_inline_task */
    string result = "";
    for (int i = 0; i < bytes.size(); i++) result = {result, $sformatf("%02x", bytes[i])};
    return result;
  endfunction

  function automatic int insert_cost(int length);
    /* verilator no_inline_task */
    return 1 + (length + 15) / 16;
  endfunction

  // Checks the fingerprint against the specification's vectors; returns the mismatches
  function automatic int fingerprint_selftest();
    /* verilator no_inline_task */
    byte_queue_t text;
    int errors = 0;
    bit [55:0] expected [9] = '{56'h4C2C78B6172985, 56'h019F6AD860F6E9, 56'h23B03F7E4009F7,
                                56'h93F81D20AD0E0D, 56'h65E05347BDDA60, 56'hBDD86AFE0A573A,
                                56'hCBA0ADE1B6F81E, 56'h3ED58A22A3053F, 56'h87AE2384B56B20};
    for (int v = 0; v < 9; v++) begin
      text.delete();
      case (v)
        1: text = to_bytes("a");
        2: text = to_bytes("xml");
        3: text = to_bytes("soap");
        4: text = to_bytes("Envelope");
        5: text = to_bytes(XML_URI);
        6: for (int i = 0; i < 32; i++) text.push_back(i);
        7: for (int i = 0; i < 33; i++) text.push_back(i);
        8: for (int i = 1; i <= 128; i++) text.push_back(i);
        default: ;
      endcase
      if (fingerprint(text) !== expected[v]) begin
        $display("fingerprint vector %0d: got %014x, expected %014x", v, fingerprint(text), expected[v]);
        errors++;
      end
    end
    text = to_bytes("a");
    if (beat_digest(text, 0, 1) !== 64'h2AA828D7E327B3FB) errors++;
    if (chain_state(text, 1) !== 64'hB49BED872D19B992) errors++;
    return errors;
  endfunction

  class nru_model;
    int lanes;
    int epoch;

    int        id_of [bit [55:0]];
    int        set_used [TABLE_SETS];
    int        next_id;
    bit [55:0] empty_fp;
    bit [55:0] xml_fp;

    binding_t  stack [MAX_LANES][$];
    int        depth [MAX_LANES];
    bit        overflow [MAX_LANES];
    int        overflow_depth [MAX_LANES];
    bit        saturated [MAX_LANES];
    bit        after_prefix [MAX_LANES];
    bit [55:0] open_prefix [MAX_LANES];

    result_entry_t results [MAX_LANES][$];
    export_word_t  exports [$];

    int unsigned strings [MAX_LANES];
    int unsigned inserts [MAX_LANES];
    int unsigned errors [MAX_LANES];

    // details of the last string, for the bench's figures
    int last_status;
    int last_length;

    function new(int lanes = MAX_LANES);
      byte_queue_t none;
      this.lanes = lanes;
      empty_fp = fingerprint(none);
      xml_fp = fingerprint(to_bytes("xml"));
      epoch = 0;
      reset();
    endfunction

    // Clear: table, stacks, depths and overflow; queued results and exports stay
    function void clear();
      /* verilator no_inline_task */
      bit [55:0] xml_uri_fp = fingerprint(to_bytes(XML_URI));
      id_of.delete();
      foreach (set_used[s]) set_used[s] = 0;
      id_of[xml_uri_fp] = 0;
      set_used[xml_uri_fp[8:0]] = 1;
      next_id = 1;
      for (int l = 0; l < MAX_LANES; l++) begin
        stack[l].delete();
        depth[l] = 0;
        overflow[l] = 0;
        overflow_depth[l] = 0;
        saturated[l] = 0;
        after_prefix[l] = 0;
        open_prefix[l] = '0;
      end
      epoch++;
    endfunction

    // Core reset: a clear that also loses everything queued and the counters
    function void reset();
      /* verilator no_inline_task */
      clear();
      for (int l = 0; l < MAX_LANES; l++) begin
        results[l].delete();
        strings[l] = 0;
        inserts[l] = 0;
        errors[l] = 0;
      end
      exports.delete();
    endfunction

    function bit table_full();
      /* verilator no_inline_task */
      return next_id == TABLE_IDS;
    endfunction

    function bit [7:0] status_flags();
      /* verilator no_inline_task */
      bit [7:0] flags = '0;
      flags[3] = table_full();
      for (int l = 0; l < lanes; l++) flags[4 + l] = overflow[l];
      return flags;
    endfunction

    function bit is_known(byte_queue_t text);
      /* verilator no_inline_task */
      return id_of.exists(fingerprint(text));
    endfunction

    function int ways_used(bit [55:0] fp);
      /* verilator no_inline_task */
      return set_used[fp[8:0]];
    endfunction

    // Table lookup and allocation in processing order
    function int intern(int lane, int kind, byte_queue_t text, bit [55:0] fp, output int id);
      /* verilator no_inline_task */
      if (id_of.exists(fp)) begin
        id = id_of[fp];
        return KNOWN;
      end
      id = 0;
      if (next_id == TABLE_IDS) return NOT_INTERNED;
      if (set_used[fp[8:0]] == 2) return NOT_INTERNED;
      id = next_id;
      next_id++;
      id_of[fp] = id;
      set_used[fp[8:0]]++;
      queue_export(lane, kind, text, id);
      return NEW;
    endfunction

    function void queue_export(int lane, int kind, byte_queue_t text, int id);
      /* verilator no_inline_task */
      export_word_t word;
      int words = (text.size() + 15) / 16;
      word.data = '0;
      word.data[9:0] = id;
      word.data[11:10] = kind;
      word.data[19:12] = text.size();
      word.data[21:20] = lane;
      word.header = 1;
      word.last = (words == 0);
      exports.push_back(word);
      for (int w = 0; w < words; w++) begin
        word.data = '0;
        for (int j = 0; j < 16; j++)
          if (16*w + j < text.size()) word.data[8*j +: 8] = text[16*w + j];
        word.header = 0;
        word.last = (w == words - 1);
        exports.push_back(word);
      end
    endfunction

    function void enter_overflow(int lane);
      /* verilator no_inline_task */
      if (!overflow[lane] || depth[lane] < overflow_depth[lane]) overflow_depth[lane] = depth[lane];
      overflow[lane] = 1;
    endfunction

    function void open_scope(int lane);
      /* verilator no_inline_task */
      if (depth[lane] < DEPTH_MAX) depth[lane]++;
      if (depth[lane] == DEPTH_MAX) saturated[lane] = 1;
      if (depth[lane] > DEPTH_LIMIT) enter_overflow(lane);
    endfunction

    function void close_scope(int lane);
      /* verilator no_inline_task */
      if (depth[lane] == 0) return;
      while (stack[lane].size() > 0 && stack[lane][$].depth >= depth[lane]) void'(stack[lane].pop_back());
      if (overflow[lane] && !saturated[lane] && depth[lane] <= overflow_depth[lane]) overflow[lane] = 0;
      depth[lane]--;
    endfunction

    function void push_binding(int lane, bit [55:0] prefix, binding_kind_e kind, int id);
      /* verilator no_inline_task */
      binding_t entry;
      if (stack[lane].size() == STACK_ENTRIES || depth[lane] > DEPTH_LIMIT) begin
        enter_overflow(lane);
        return;
      end
      entry.prefix = prefix;
      entry.kind = kind;
      entry.id = id;
      entry.depth = depth[lane];
      stack[lane].push_back(entry);
    endfunction

    function void resolve(int lane, bit [55:0] prefix, output int ns_status, output int ns_id);
      /* verilator no_inline_task */
      ns_id = 0;
      for (int i = stack[lane].size() - 1; i >= 0; i--) begin
        if (stack[lane][i].prefix == prefix) begin
          case (stack[lane][i].kind)
            BIND_ID: begin
              ns_status = NS_BOUND;
              ns_id = stack[lane][i].id;
            end
            BIND_NONE: ns_status = (prefix == empty_fp) ? NS_NONE : NS_UNBOUND;
            default: ns_status = NS_UNRESOLVED;
          endcase
          return;
        end
      end
      if (prefix == xml_fp) ns_status = NS_BOUND;
      else if (prefix == empty_fp) ns_status = NS_NONE;
      else ns_status = NS_UNBOUND;
    endfunction

    // One string, in processing order; returns its result and queues it
    function bit [27:0] add_string(int lane, int kind, byte_queue_t bytes, int beats,
                                   bit start, bit stop);
      /* verilator no_inline_task */
      byte_queue_t text;
      byte_queue_t prefix;
      bit has_prefix = 0;
      int status, id, ns_status, ns_id;
      bit [27:0] result;
      result_entry_t entry;

      text = bytes;
      if (kind <= 1) begin
        for (int p = 0; p < bytes.size() && !has_prefix; p++) begin
          if (bytes[p] == 8'h3A) begin
            has_prefix = 1;
            text.delete();
            for (int i = 0; i < p; i++) prefix.push_back(bytes[i]);
            for (int i = p + 1; i < bytes.size(); i++) text.push_back(bytes[i]);
          end
        end
      end

      if (kind == 3 && beats > URI_BEATS) begin
        status = TOO_LONG;
        id = 0;
      end else begin
        status = intern(lane, kind, text, fingerprint(text, (kind == 3) ? beats : 0), id);
      end

      if (start) open_scope(lane);
      ns_status = NS_NONE;
      ns_id = 0;
      case (kind)
        2: open_prefix[lane] = fingerprint(text);
        3: begin
          bit [55:0] target = after_prefix[lane] ? open_prefix[lane] : empty_fp;
          if (text.size() == 0 && status != TOO_LONG) push_binding(lane, target, BIND_NONE, 0);
          else if (status == NOT_INTERNED || status == TOO_LONG) push_binding(lane, target, BIND_UNRESOLVED, 0);
          else push_binding(lane, target, BIND_ID, id);
        end
        default: begin
          if (overflow[lane]) ns_status = NS_UNRESOLVED;
          else if (kind == 1 && !has_prefix) ns_status = NS_NONE;
          else resolve(lane, has_prefix ? fingerprint(prefix) : empty_fp, ns_status, ns_id);
        end
      endcase
      after_prefix[lane] = (kind == 2);
      if (stop) close_scope(lane);

      result = {stop, start, 2'(ns_status), 2'(status), 2'(kind), 10'(ns_id), 10'(id)};
      strings[lane]++;
      if (status == NEW) inserts[lane]++;
      if (status >= NOT_INTERNED || ns_status >= NS_UNBOUND) errors[lane]++;
      last_status = status;
      last_length = text.size();

      entry.result = result;
      entry.epoch = epoch;
      entry.text = hex_text(text);
      entry.length = text.size();
      entry.beats = beats;
      results[lane].push_back(entry);
      return result;
    endfunction
  endclass

endpackage
