// Export buffer: 512 words of 128 bits over four macros, written on port 0
// and read on port 1. Room is reserved for a whole group before its first
// word is written. A group is granted at once while the buffer has room for
// the largest group; closer to full, the exact compare is registered and the
// grant comes one cycle later. The free count takes a grant one cycle late,
// which is safe because the next group asks two cycles after it at the
// earliest. Every macro input comes from a register of its own, so a read
// decided in one cycle reaches the macros at the next edge and its word
// arrives a cycle after that. The reader keeps a four-word queue at the port,
// so it can read one word a cycle without looking at export_ready, and it
// tells headers from data by parsing each header's length as the word arrives.
module nru_export_buffer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  // reservation
  input  logic         reserve_request,
  input  logic [5:0]   reserve_words,
  output logic         reserve_granted,
  // writer
  input  logic         write_request,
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
  localparam int QUEUE = 4;

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  free_words;
  logic        read_issue;
  logic        read_launched;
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

  // Reader: the queue takes the two words in flight, so issue only while it
  // has room for one more without counting this cycle's pop.
  logic [QUEUE-1:0] queue_valid;
  logic [2:0]       queue_count;

  always_comb begin
    queue_count = '0;
    for (int entry = 0; entry < QUEUE; entry++) begin
      queue_count = queue_count + 3'(queue_valid[entry]);
    end
  end

  assign read_issue = write_pointer != read_pointer &&
                      queue_count + 3'(read_launched) + 3'(read_arriving) < 3'(QUEUE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_launched <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 10'(read_issue);
      read_launched <= read_issue;
      read_arriving <= read_launched;
    end
  end

  // Macros, each with its own pin registers. The write address register
  // follows the write pointer, so it holds the pointer's value in the cycle
  // in which the word register holds the word.
  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic       port0_select_n;
    logic [8:0] port0_address;
    logic       port1_select_n;
    logic [8:0] port1_address;
    // Port 0 only writes here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port0_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port0_select_n <= 1'b1;
        port0_address <= '0;
        port1_select_n <= 1'b1;
      end else begin
        port0_select_n <= !write_request;
        port0_address <= write_pointer[8:0] + 9'(write_valid);
        port1_select_n <= !read_issue;
      end
    end

    always_ff @(posedge clk) begin
      port1_address <= read_pointer[8:0];
    end

    // Port 0 only writes whole words here, so its write enable and mask stay
    // tied and carry no timing path.
    nru_sram u_sram (
      .clk             (clk),
      .port0_select_n  (port0_select_n),
      .port0_write_n   (1'b0),
      .port0_mask      (4'b1111),
      .port0_address   (port0_address),
      .port0_write_data(write_data[32*macro +: 32]),
      .port0_read_data (port0_read_data),
      .port1_select_n  (port1_select_n),
      .port1_address   (port1_address),
      .port1_read_data (read_data[32*macro +: 32])
    );

    // The pin registers agree with the pointers they copy
    always_ff @(posedge clk) begin
      if (rst_n) begin
        write_pins_follow_pointer: assert (port0_select_n == !write_valid &&
                                           (!write_valid || port0_address == write_pointer[8:0]));
      end
    end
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

  // The queue words are plain registers with an enable on the data side, not
  // gated clocks, so export_ready ends at data inputs and not at a clock
  // gate's enable.
  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic [129:0] next_word;

    if (entry + 1 < QUEUE) begin : g_shift
      assign next_word = load_shift[entry] ? queue_word[entry + 1]
                                           : {arriving_header, arriving_last, read_data};
    end else begin : g_tail
      assign next_word = {arriving_header, arriving_last, read_data};
    end

    always_ff @(posedge clk) begin
      if (load_shift[entry] || load_arrival[entry]) begin
        queue_word[entry] <= next_word;
      end
    end
  end

  assign export_valid = queue_valid[0];
  // The flags come from a data register without reset, so they are masked
  // while no word is offered, to be known after reset.
  assign export_header = queue_valid[0] && queue_word[0][129];
  assign export_last = queue_valid[0] && queue_word[0][128];
  assign export_data = queue_word[0][127:0];
  assign empty = free_words == 10'(DEPTH) && !read_launched && !read_arriving && !queue_valid[0];

  // Invariants
  logic [9:0] written_unread;

  assign written_unread = write_pointer - read_pointer;

  export_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    free_words <= 10'(DEPTH) && written_unread <= 10'(DEPTH) - free_words
  );

  export_queue_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    read_arriving |-> !kept_valid[QUEUE-1]
  );

endmodule
