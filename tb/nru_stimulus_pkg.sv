// Stimulus for the name lanes: beats, vocabularies and document streams
package nru_stimulus_pkg;
  import nru_model_pkg::*;

  // Lane count of the top's default; the bench never overrides it
  localparam int LANES = 3;

  typedef struct {
    bit [255:0] data;
    bit [5:0]   length;
    bit [1:0]   kind;
    bit         last;
    bit         start;
    bit         stop;
    int         gap;
    int         tag;
  } beat_t;

  typedef beat_t beat_queue_t[$];

  // xorshift64*, the same stream in every simulator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      /* verilator no_inline_task */
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    // uniform in low..high
    function int range(int low, int high);
      /* verilator no_inline_task */
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      /* verilator no_inline_task */
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      /* verilator no_inline_task */
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // Vocabulary of SOAP and WS-Security documents

  localparam string WSSE_URI = "http://docs.oasis-open.org/wss/2004/01/oasis-200401-wss-wssecurity-secext-1.0.xsd";
  localparam string WSU_URI  = "http://docs.oasis-open.org/wss/2004/01/oasis-200401-wss-wssecurity-utility-1.0.xsd";

  string element_names [] = '{
    "Envelope", "Header", "Body", "Fault", "Security", "UsernameToken", "Username",
    "Password", "Nonce", "Created", "Expires", "Timestamp", "BinarySecurityToken",
    "Signature", "SignedInfo", "CanonicalizationMethod", "SignatureMethod", "Reference",
    "Transforms", "Transform", "DigestMethod", "DigestValue", "SignatureValue", "KeyInfo",
    "SecurityTokenReference", "KeyIdentifier", "EncryptedKey", "EncryptionMethod",
    "CipherData", "CipherValue", "ReferenceList", "DataReference", "EncryptedData",
    "To", "Action", "MessageID", "ReplyTo", "Address", "RelatesTo", "Code", "Value",
    "Reason", "Text", "GetQuote", "GetQuoteResponse", "Symbol", "Price", "Currency",
    "Assertion", "Issuer", "Subject", "NameID", "Conditions", "AttributeStatement"};

  string attribute_names [] = '{
    "mustUnderstand", "Id", "EncodingType", "ValueType", "Algorithm", "URI", "Type",
    "actor", "role", "encodingStyle", "relay", "IssueInstant", "Version", "Format"};

  string prefixes [] = '{"soap", "wsse", "wsu", "ds", "xenc", "wsa", "saml", "m"};

  string short_uris [] = '{
    "urn:soap-envelope", "urn:wss:secext", "urn:wss:utility", "urn:xmldsig",
    "urn:xmlenc", "urn:ws-addressing", "urn:saml:assertion", "urn:example:stock"};

  string long_uris [] = '{
    "http://schemas.xmlsoap.org/soap/envelope/", "http://www.w3.org/2003/05/soap-envelope",
    WSSE_URI, WSU_URI, "http://www.w3.org/2000/09/xmldsig#",
    "http://www.w3.org/2001/04/xmlenc#", "http://www.w3.org/2005/08/addressing",
    "urn:oasis:names:tc:SAML:2.0:assertion", XML_URI};

  function automatic byte_queue_t random_text(random_source source, int length, bit colon_allowed);
    string alphabet = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789-._";
    byte_queue_t text;
    for (int i = 0; i < length; i++) text.push_back(alphabet[source.range(0, alphabet.len() - 1)]);
    if (colon_allowed && length >= 2 && source.chance(40)) text[source.range(1, length - 1)] = 8'h3A;
    return text;
  endfunction

  // Names with UTF-8 characters of two and three bytes; never a colon
  function automatic byte_queue_t utf8_text(random_source source, int length);
    string alphabet = "abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789-._";
    byte_queue_t text;
    while (text.size() < length) begin
      int room = length - text.size();
      int roll = source.range(0, 2);
      if (roll == 1 && room >= 2) begin
        text.push_back(8'(8'hC2 + source.range(0, 29)));
        text.push_back(8'(8'h80 + source.range(0, 63)));
      end else if (roll == 2 && room >= 3) begin
        text.push_back(8'(8'hE1 + source.range(0, 11)));
        text.push_back(8'(8'h80 + source.range(0, 63)));
        text.push_back(8'(8'h80 + source.range(0, 63)));
      end else begin
        text.push_back(alphabet[source.range(0, alphabet.len() - 1)]);
      end
    end
    return text;
  endfunction

  // One string as beats; noisy beats carry junk past the length, spare lengths and marks
  function automatic beat_queue_t string_beats(int kind, byte_queue_t text, bit start, bit stop,
                                               int gap, int tag, random_source source, bit noisy);
    beat_queue_t beats;
    int count = (kind == 3 && text.size() > 32) ? (text.size() + 31) / 32 : 1;
    for (int k = 0; k < count; k++) begin
      beat_t beat;
      int bytes = (k == count - 1) ? text.size() - 32*k : 32;
      beat.data = noisy ? source.wide() : '0;
      for (int i = 0; i < bytes; i++) beat.data[8*i +: 8] = text[32*k + i];
      beat.length = 6'(bytes);
      if (noisy && k < count - 1) beat.length = 6'(source.range(0, 63));
      else if (noisy && bytes == 32 && source.chance(50)) beat.length = 6'(source.range(32, 63));
      beat.kind = 2'(kind);
      beat.last = (k == count - 1);
      if (noisy && kind != 3) beat.last = source.chance(50);
      beat.start = start && (k == 0 || (noisy && source.chance(30)));
      beat.stop = stop && (k == count - 1 || (noisy && source.chance(30)));
      beat.gap = (k == 0) ? gap : 0;
      beat.tag = (k == count - 1) ? tag : 0;
      beats.push_back(beat);
    end
    return beats;
  endfunction

  function automatic void append(ref beat_queue_t beats, input beat_queue_t more);
    /* verilator no_inline_task */
    foreach (more[i]) beats.push_back(more[i]);
  endfunction

  // Document stream of one lane: nested tags with declarations and attributes
  class document_source;
    random_source source;
    int lane;
    bit noisy;
    bit workload;
    int long_uri_pct;
    int too_long_pct;
    int new_name_permille;
    int empty_pct;
    int max_depth;
    int new_count;
    byte_queue_t open_elements [$];

    function new(random_source source, int lane, bit workload);
      this.source = source;
      this.lane = lane;
      this.workload = workload;
      noisy = !workload;
      long_uri_pct = workload ? 0 : 30;
      too_long_pct = workload ? 0 : 4;
      new_name_permille = workload ? 3 : 250;
      empty_pct = workload ? 0 : 3;
      max_depth = workload ? 6 : 9;
      new_count = 0;
    endfunction

    function byte_queue_t pick(string words []);
      /* verilator no_inline_task */
      return to_bytes(words[source.range(0, words.size() - 1)]);
    endfunction

    function byte_queue_t fresh_name();
      /* verilator no_inline_task */
      new_count++;
      if (workload) return to_bytes($sformatf("Item%0dL%0d", new_count, lane));
      return random_text(source, source.range(1, 32), 1);
    endfunction

    function byte_queue_t qualified(byte_queue_t local_name);
      /* verilator no_inline_task */
      byte_queue_t name;
      if (source.chance(50)) return local_name;
      name = pick(prefixes);
      name.push_back(8'h3A);
      foreach (local_name[i]) name.push_back(local_name[i]);
      if (name.size() > 32) return local_name;
      return name;
    endfunction

    function byte_queue_t element_name();
      /* verilator no_inline_task */
      if ((source.range(0, 999) < new_name_permille)) return qualified(fresh_name());
      if (source.chance(empty_pct)) return qualified(to_bytes(""));
      return qualified(pick(element_names));
    endfunction

    function byte_queue_t attribute_name();
      /* verilator no_inline_task */
      if (source.chance(10)) return to_bytes(source.chance(50) ? "xml:lang" : "xml:space");
      if ((source.range(0, 999) < new_name_permille)) return qualified(fresh_name());
      return qualified(pick(attribute_names));
    endfunction

    function byte_queue_t uri();
      /* verilator no_inline_task */
      int roll = source.range(0, 99);
      if (workload) return pick(short_uris);
      if (roll < too_long_pct) return random_text(source, source.range(129, 160), 0);
      if (roll < too_long_pct + 5) return to_bytes("");
      if (roll < too_long_pct + 5 + long_uri_pct) begin
        if (source.chance(50)) return pick(long_uris);
        return random_text(source, source.range(33, 128), 0);
      end
      if ((source.range(0, 999) < new_name_permille)) return random_text(source, source.range(1, 32), 0);
      return pick(short_uris);
    endfunction

    function void start_tag(ref beat_queue_t beats);
      /* verilator no_inline_task */
      int declarations = source.range(0, 3) == 0 ? source.range(1, 3) : 0;
      int attributes = source.range(0, 3);
      bit lone = (declarations == 0 && attributes == 0 && source.chance(40));
      bit first = 1;
      byte_queue_t name;
      for (int d = 0; d < declarations; d++) begin
        if (source.chance(70)) begin
          append(beats, string_beats(2, pick(prefixes), first, 0, 0, 0, source, noisy));
          first = 0;
        end
        append(beats, string_beats(3, uri(), first, 0, 0, 0, source, noisy));
        first = 0;
      end
      name = element_name();
      append(beats, string_beats(0, name, first, lone, 0, 0, source, noisy));
      for (int a = 0; a < attributes; a++) append(beats, string_beats(1, attribute_name(), 0, 0, 0, 0, source, noisy));
      if (!lone) open_elements.push_back(name);
    endfunction

    function void end_tag(ref beat_queue_t beats);
      /* verilator no_inline_task */
      append(beats, string_beats(0, open_elements.pop_back(), 0, 1, 0, 0, source, noisy));
    endfunction

    // Adds one tag to the lane's queue
    function void next_tag(ref beat_queue_t beats);
      /* verilator no_inline_task */
      int depth = open_elements.size();
      if (depth == 0 || (depth < max_depth && source.chance(55))) start_tag(beats);
      else end_tag(beats);
    endfunction

    function void restart();
      /* verilator no_inline_task */
      open_elements.delete();
    endfunction
  endclass

endpackage
