// Export buffer: 512 words of 128 bits over four macros, written on port 0
// and read on port 1. Room is reserved for a whole group before its first
// word is written. A group is granted at once while the buffer has room for
// the largest group; closer to full, the exact compare is registered and the
// grant comes one cycle later. The free count takes a grant one cycle late,
// which is safe because the next group asks two cycles after it at the
// earliest. The reader keeps a three-word queue at the port, so it
// can read one word a cycle without looking at export_ready, and it tells
// headers from data by parsing each header's length as the word arrives.
module nru_export_buffer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // reservation
  input  logic         reserve_request,
  input  logic [5:0]   reserve_words,
  output logic         reserve_granted,
  // writer
  input  logic         write_valid,
  input  logic [127:0] write_data,
  // port
  output logic         export_valid,
  input  logic         export_ready,
  output logic [127:0] export_data,
  output logic         export_header,
  output logic         export_last,
  // state
  output logic         empty
);

  localparam int DEPTH = 512;
  localparam int QUEUE = 3;

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  free_words;
  logic        read_issue;
  logic        read_arriving;
  logic [127:0] read_data;

  // Reservation, freed as words are read out of the macros
  localparam int LARGEST_GROUP = LANES * (1 + 128 / 16);

  logic       request_before;
  logic       fits_before;
  logic       reserved;
  logic [5:0] reserved_words;

  assign reserve_granted = free_words >= 10'(LARGEST_GROUP) || (request_before && fits_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= 10'(DEPTH);
      request_before <= 1'b0;
      fits_before <= 1'b0;
      reserved <= 1'b0;
    end else begin
      free_words <= free_words - (reserved ? 10'(reserved_words) : 10'd0) + 10'(read_issue);
      request_before <= reserve_request && !reserve_granted;
      fits_before <= 10'(reserve_words) <= free_words - (reserved ? 10'(reserved_words) : 10'd0);
      reserved <= reserve_request && reserve_granted;
    end
  end

  always_ff @(posedge clk) begin
    reserved_words <= reserve_words;
  end

  // Writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Reader: the queue takes the word in flight, so issue only while it has
  // room for one more without counting this cycle's pop.
  logic [QUEUE-1:0] queue_valid;
  logic [1:0]       queue_count;

  always_comb begin
    queue_count = '0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      queue_count = queue_count + 2'(queue_valid[entry]);
    end
  end

  assign read_issue = write_pointer != read_pointer &&
                      3'(queue_count) + 3'(read_arriving) < 3'(QUEUE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_arriving <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 10'(read_issue);
      read_arriving <= read_issue;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    // Port 0 only writes here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port0_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    nru_sram u_sram (
      .clk             (clk),
      .port0_select_n  (!write_valid),
      .port0_write_n   (1'b0),
      .port0_mask      (4'b1111),
      .port0_address   (write_pointer[8:0]),
      .port0_write_data(write_data[32*macro +: 32]),
      .port0_read_data (port0_read_data),
      .port1_select_n  (!read_issue),
      .port1_address   (read_pointer[8:0]),
      .port1_read_data (read_data[32*macro +: 32])
    );
  end

  // Header parse on arrival
  logic [3:0] words_left;
  logic       arriving_header;
  logic       arriving_last;
  logic [7:0] arriving_length;
  logic [3:0] arriving_data_words;

  assign arriving_length = read_data[19:12];
  assign arriving_data_words = arriving_length[7:4] + 4'(|arriving_length[3:0]);
  assign arriving_header = words_left == 4'd0;
  assign arriving_last = arriving_header ? arriving_length == 8'd0 : words_left == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
    end else if (read_arriving) begin
      words_left <= arriving_header ? arriving_data_words : words_left - 1'b1;
    end
  end

  // Output queue, head at entry 0
  logic             pop;
  logic [QUEUE-1:0] kept_valid;
  logic [QUEUE-1:0] load_arrival;
  logic [QUEUE-1:0] load_shift;
  logic [129:0]     queue_word [QUEUE];

  assign pop = queue_valid[0] && export_ready;

  always_comb begin
    logic previous_kept;
    previous_kept = 1'b1;
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (entry + 1 < QUEUE) begin
        kept_valid[entry] = pop ? queue_valid[entry + 1] : queue_valid[entry];
        load_shift[entry] = pop && queue_valid[entry + 1];
      end else begin
        kept_valid[entry] = pop ? 1'b0 : queue_valid[entry];
        load_shift[entry] = 1'b0;
      end
    end
    for (int entry = 0; entry < QUEUE; entry++) begin
      load_arrival[entry] = read_arriving && !kept_valid[entry] && previous_kept;
      previous_kept = kept_valid[entry];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept_valid | load_arrival;
    end
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic [129:0] next_word;

    if (entry + 1 < QUEUE) begin : g_shift
      assign next_word = load_shift[entry] ? queue_word[entry + 1]
                                           : {arriving_header, arriving_last, read_data};
    end else begin : g_tail
      assign next_word = {arriving_header, arriving_last, read_data};
    end

    nru_stage_register #(
      .WIDTH(130)
    ) u_word (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (load_shift[entry] || load_arrival[entry]),
      .d      (next_word),
      .q      (queue_word[entry])
    );
  end

  assign export_valid = queue_valid[0];
  // The flags come from a data register without reset, so they are masked
  // while no word is offered, to be known after reset.
  assign export_header = queue_valid[0] && queue_word[0][129];
  assign export_last = queue_valid[0] && queue_word[0][128];
  assign export_data = queue_word[0][127:0];
  assign empty = free_words == 10'(DEPTH) && !read_arriving && !queue_valid[0];

  // Invariants
  logic [9:0] written_unread;

  assign written_unread = write_pointer - read_pointer;

  export_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    free_words <= 10'(DEPTH) && written_unread <= 10'(DEPTH) - free_words
  );

endmodule
