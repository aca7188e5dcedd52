`timescale 1ns/1ps

// Testbench sequences, checks and bus-functional models of the lanes and the ring
package nru_bench_pkg;
  import nru_model_pkg::*;
  import nru_stimulus_pkg::*;

  localparam bit [7:0] RING_NODE = 8'h4E;
  localparam bit [31:0] ID_VALUE = 32'h4E525501;

  localparam int REG_ID      = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_STATUS  = 'h02;
  localparam int REG_NEXT_ID = 'h03;
  localparam int REG_STALL   = 'h04;
  localparam int REG_STRINGS = 'h08;
  localparam int REG_INSERTS = 'h0C;
  localparam int REG_ERRORS  = 'h10;
  localparam int REG_LANES   = 4;

  // Per-lane queues are held in arrays of a power-of-two size. Verilator loses the queue
  // contents on push and pop through a bounds-checked index, as three lanes need.
  localparam int LANE_SLOTS = 1 << $clog2(LANES);

  localparam int SWEEP_CYCLES = 512;
  localparam int READY_EDGES = 514;
  localparam int RING_GAP = 14;
  localparam int STALL_LIMIT = 6000;
  localparam int HISTORY = 1024;

  // Every method carries a pragma that keeps Verilator from inlining it. Inlined, the
  // ring and stimulus tasks multiply the generated code about twentyfold.
  class nru_bench;

    // Run settings and shared state

    virtual nru_bench_if vif;
    real          period_ns = 9.259;
    string        test_name = "workload";
    int           seed = 1;
    int           errors = 0;
    longint       cycle = 0;
    nru_model     model;
    random_source source;

    // Failures

    function void fail(string message);
      /* verilator no_inline_task */
      errors++;
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      $error("%s", message);
      if (errors >= 20) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    // Core side: lane drivers, result and export consumers, checks

    beat_t  send_queue [LANE_SLOTS][$];
    beat_t  current_beat [LANES];
    bit     presenting [LANES];
    int     gap_left [LANES];
    int     valid_percent [LANES];
    int     result_percent [LANES];
    bit     result_block [LANES];
    int     export_percent = 100;
    bit     export_block = 0;
    int     export_period = 0;
    int     export_high = 0;
    bit     next_result_ready [LANES];
    bit     next_export_ready = 0;

    byte_queue_t assembly [LANE_SLOTS];
    int          assembly_beats [LANES];
    bit          assembly_start [LANES];
    bit          assembly_stop [LANES];

    typedef struct {
      longint accepted;
      longint shown;
      int     tag;
      bit     seen;
    } pending_t;

    pending_t     pending [LANE_SLOTS][$];
    bit [27:0]    captured [int];
    longint       accepted_at [int];
    longint       shown_at [int];
    int           identifier_of [string];
    bit           closed_expected [LANES];
    bit           after_prefix [LANES];
    bit           no_stall [LANES];
    bit           xcheck_on = 0;
    bit           reset_since_sample = 0;
    bit           sweeping = 0;
    longint       release_cycle = 0;
    longint       first_ready_cycle = 0;
    longint       last_progress = 0;
    bit           held_result [LANES];
    bit [27:0]    held_result_data [LANES];
    bit           held_export = 0;
    bit [129:0]   held_export_word = '0;
    longint       strings_accepted = 0;
    longint       results_taken = 0;
    longint       export_words = 0;

    // edges seen at the ports, numbered as the samples count them
    bit           ready_watch = 0;
    bit           ready_seen = 0;
    longint       ready_rise_edge = -1;
    longint       export_taken_edge = -1;

    // workload figures
    bit           throughput_on = 0;
    longint       window_cycles = 0;
    longint       window_strings = 0;
    longint       window_insert_cycles = 0;
    bit           latency_on = 0;
    longint       latency_from = 0;
    int           latency_max = 0;

    function bit [27:0] lane_result(int lane);
      /* verilator no_inline_task */
      return vif.result_data[28*lane +: 28];
    endfunction

    function string describe(bit [27:0] r);
      /* verilator no_inline_task */
      return $sformatf("id %0d ns %0d kind %0d status %0d ns_status %0d start %0d end %0d",
                       r[9:0], r[19:10], r[21:20], r[23:22], r[25:24], r[26], r[27]);
    endfunction

    function void accept_beat(int lane);
      /* verilator no_inline_task */
      beat_t beat = current_beat[lane];
      int length = (beat.length > 32) ? 32 : int'(beat.length);
      bit last = (beat.kind != 3) || beat.last;
      int count = last ? length : 32;
      if (closed_expected[lane]) fail($sformatf("lane %0d took a beat while the block is closed", lane));
      for (int i = 0; i < count; i++) assembly[lane].push_back(beat.data[8*i +: 8]);
      assembly_beats[lane]++;
      assembly_start[lane] |= beat.start;
      assembly_stop[lane] |= beat.stop;
      presenting[lane] = 0;
      if (last) begin
        pending_t entry;
        void'(model.add_string(lane, beat.kind, assembly[lane], assembly_beats[lane],
                               assembly_start[lane], assembly_stop[lane]));
        entry.accepted = cycle;
        entry.shown = -1;
        entry.tag = beat.tag;
        entry.seen = 0;
        pending[lane].push_back(entry);
        after_prefix[lane] = (beat.kind == 2);
        strings_accepted++;
        if (throughput_on) begin
          window_strings++;
          if (model.last_status == NEW) window_insert_cycles += insert_cost(model.last_length);
        end
        assembly[lane].delete();
        assembly_beats[lane] = 0;
        assembly_start[lane] = 0;
        assembly_stop[lane] = 0;
      end
    endfunction

    function void take_result(int lane, bit [27:0] data);
      /* verilator no_inline_task */
      result_entry_t expected;
      pending_t entry;
      string key;
      results_taken++;
      if (model.results[lane].size() == 0) begin
        fail($sformatf("lane %0d: unexpected result %07x (%s)", lane, data, describe(data)));
        return;
      end
      expected = model.results[lane].pop_front();
      entry = pending[lane].pop_front();
      if (data !== expected.result)
        fail($sformatf("lane %0d result %07x (%s), expected %07x (%s) for string %s",
                       lane, data, describe(data), expected.result, describe(expected.result),
                       expected.text));
      if (entry.tag != 0) begin
        captured[entry.tag] = data;
        accepted_at[entry.tag] = entry.accepted;
        shown_at[entry.tag] = entry.shown;
      end
      if (data[23:22] <= 1) begin
        // the same bytes in more beats are another string
        key = $sformatf("%0d:%0d:%s", expected.epoch, expected.beats, expected.text);
        if (identifier_of.exists(key) && identifier_of[key] != int'(data[9:0]))
          fail($sformatf("string %s changed identifier from %0d to %0d", expected.text,
                         identifier_of[key], data[9:0]));
        identifier_of[key] = data[9:0];
      end
    endfunction

    function void take_export(bit [127:0] data, bit header, bit last);
      /* verilator no_inline_task */
      export_word_t expected;
      export_words++;
      if (model.exports.size() == 0) begin
        fail($sformatf("unexpected export word %032x header %0d last %0d", data, header, last));
        return;
      end
      expected = model.exports.pop_front();
      if (data !== expected.data || header !== expected.header || last !== expected.last)
        fail($sformatf("export word %032x header %0d last %0d, expected %032x header %0d last %0d",
                       data, header, last, expected.data, expected.header, expected.last));
    endfunction

    function bit work_pending();
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++)
        if (send_queue[l].size() > 0 || presenting[l] || model.results[l].size() > 0) return 1;
      return model.exports.size() > 0;
    endfunction

    function void sample_core();
      /* verilator no_inline_task */
      bit progress = 0;
      cycle++;

      // The export word's flags need only be known once the core is out of reset
      if (xcheck_on && ($isunknown({vif.name_ready, vif.result_valid, vif.export_valid, vif.ring_out_frame}) ||
                        (vif.rst_n === 1'b1 && $isunknown({vif.export_header, vif.export_last}))))
        fail($sformatf("unknown control output: ready %b result_valid %b export_valid %b header %b last %b ring_frame %b",
                       vif.name_ready, vif.result_valid, vif.export_valid, vif.export_header, vif.export_last, vif.ring_out_frame));

      // no flags without a word
      if (xcheck_on && vif.rst_n === 1'b1 && vif.export_valid !== 1'b1 &&
          (vif.export_header !== 1'b0 || vif.export_last !== 1'b0))
        fail($sformatf("export flags header %b last %b while export_valid is %b",
                       vif.export_header, vif.export_last, vif.export_valid));

      if (vif.rst_n !== 1'b1 || sweeping) begin
        if (xcheck_on && (vif.name_ready !== '0 || vif.result_valid !== '0 || vif.export_valid !== 1'b0))
          if (vif.rst_n !== 1'b1 || vif.name_ready === '0)
            fail($sformatf("outputs active during reset or sweep: ready %b result_valid %b export_valid %b",
                           vif.name_ready, vif.result_valid, vif.export_valid));
        if (vif.rst_n === 1'b1 && vif.name_ready !== '0) begin
          sweeping = 0;
          first_ready_cycle = cycle;
          if (cycle - release_cycle < SWEEP_CYCLES)
            fail($sformatf("block opened %0d cycles after reset, before the sweep", cycle - release_cycle));
        end
      end

      // first rise of name_ready once a test arms the watch
      if (ready_watch && vif.rst_n === 1'b1 && vif.name_ready !== '0 && !ready_seen) begin
        ready_rise_edge = cycle - 1;
        ready_watch = 0;
      end
      ready_seen = (vif.name_ready !== '0);

      if (vif.rst_n === 1'b1 && !sweeping) begin
        // stability of offered results and exports
        for (int l = 0; l < LANES; l++) begin
          if (held_result[l] && !reset_since_sample &&
              (vif.result_valid[l] !== 1'b1 || lane_result(l) !== held_result_data[l]))
            fail($sformatf("lane %0d result changed or dropped before it was taken", l));
        end
        if (held_export && !reset_since_sample &&
            (vif.export_valid !== 1'b1 || {vif.export_header, vif.export_last, vif.export_data} !== held_export_word))
          fail("export word changed or dropped before it was taken");

        for (int l = 0; l < LANES; l++) begin
          if (presenting[l] && vif.name_ready[l] === 1'b1) begin
            accept_beat(l);
            progress = 1;
          end else if (presenting[l] && no_stall[l]) begin
            fail($sformatf("lane %0d lost a cycle", l));
          end
        end

        for (int l = 0; l < LANES; l++) begin
          held_result[l] = 0;
          if (vif.result_valid[l] === 1'b1) begin
            if (pending[l].size() > 0 && !pending[l][0].seen) begin
              pending[l][0].seen = 1;
              pending[l][0].shown = cycle - 1;
              // result_valid rose at the edge before this sample
              if (latency_on && pending[l][0].accepted >= latency_from &&
                  cycle - 1 - pending[l][0].accepted > latency_max)
                latency_max = int'(cycle - 1 - pending[l][0].accepted);
            end
            if (vif.result_ready[l] === 1'b1) begin
              take_result(l, lane_result(l));
              progress = 1;
            end else begin
              held_result[l] = 1;
              held_result_data[l] = lane_result(l);
            end
          end
        end

        held_export = 0;
        if (vif.export_valid === 1'b1) begin
          if (vif.export_ready === 1'b1) begin
            take_export(vif.export_data, vif.export_header, vif.export_last);
            export_taken_edge = cycle;
            progress = 1;
          end else begin
            held_export = 1;
            held_export_word = {vif.export_header, vif.export_last, vif.export_data};
          end
        end
      end else begin
        for (int l = 0; l < LANES; l++) held_result[l] = 0;
        held_export = 0;
      end
      reset_since_sample = 0;

      if (throughput_on) window_cycles++;
      if (progress || !work_pending()) last_progress = cycle;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
        $finish;
      end

      // inputs for the next edge
      for (int l = 0; l < LANES; l++) begin
        if (!presenting[l]) begin
          if (gap_left[l] > 0) gap_left[l]--;
          else if (send_queue[l].size() > 0) begin
            if (send_queue[l][0].gap > 0) begin
              gap_left[l] = send_queue[l][0].gap - 1;
              send_queue[l][0].gap = 0;
            end else if (source.chance(valid_percent[l])) begin
              current_beat[l] = send_queue[l].pop_front();
              presenting[l] = 1;
            end
          end
        end
        next_result_ready[l] = !result_block[l] && source.chance(result_percent[l]);
      end
      if (export_period > 0) next_export_ready = !export_block && cycle % export_period < export_high;
      else next_export_ready = !export_block && source.chance(export_percent);
    endfunction

    function void drive_core();
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++) begin
        beat_t beat = current_beat[l];
        vif.name_valid[l] = presenting[l];
        if (presenting[l]) begin
          vif.name_data[256*l +: 256] = beat.data;
          vif.name_length[6*l +: 6] = beat.length;
          vif.name_kind[2*l +: 2] = beat.kind;
          vif.name_last[l] = beat.last;
          vif.name_start[l] = beat.start;
          vif.name_end[l] = beat.stop;
        end else begin
          vif.name_data[256*l +: 256] = source.wide();
          vif.name_length[6*l +: 6] = 6'(source.next());
          vif.name_kind[2*l +: 2] = 2'(source.next());
          vif.name_last[l] = source.chance(50);
          vif.name_start[l] = source.chance(50);
          vif.name_end[l] = source.chance(50);
        end
        vif.result_ready[l] = next_result_ready[l];
      end
      vif.export_ready = next_export_ready;
    endfunction

    task core_loop();
      /* verilator no_inline_task */
      forever begin
        @(negedge vif.clk);
        drive_core();
        #(period_ns / 2.0 - 0.1);
        sample_core();
      end
    endtask

    // Resets

    function void set_core_reset(bit level);
      /* verilator no_inline_task */
      vif.rst_n = level;
      ->vif.resets_written;
    endfunction

    function void set_ring_reset(bit level);
      /* verilator no_inline_task */
      vif.ring_rst_n = level;
      ->vif.resets_written;
    endfunction

    longint ring_cycle = 0;
    longint reset_event_ring = -1000;

    function void core_reset_seen();
      /* verilator no_inline_task */
      model.reset();
      for (int l = 0; l < LANES; l++) begin
        pending[l].delete();
        assembly[l].delete();
        assembly_beats[l] = 0;
        assembly_start[l] = 0;
        assembly_stop[l] = 0;
        after_prefix[l] = 0;
      end
      reset_since_sample = 1;
    endfunction

    task watch_core_reset();
      /* verilator no_inline_task */
      forever begin
        @(vif.drive_rst_n);
        reset_event_ring = ring_cycle;
        if (vif.rst_n !== 1'b1) begin
          core_reset_seen();
        end else begin
          sweeping = 1;
          release_cycle = cycle;
          fork
            time_opening();
          join_none
        end
      end
    endtask

    // Counts the rising clk edges from the release of rst_n to the one after which
    // name_ready is first high. A release within 0.3 ns of an edge may or may not be
    // seen by that edge, so its count is not checked.
    int ready_edges_seen = 0;
    int releases_timed = 0;

    task time_opening();
      /* verilator no_inline_task */
      realtime released = $realtime;
      int edges = 0;
      bit near_edge = 0;
      while (edges < 4 * SWEEP_CYCLES) begin
        @(posedge vif.clk);
        if (edges == 0 && ($realtime - released < 0.3 || $realtime - released > period_ns - 0.3))
          near_edge = 1;
        edges++;
        #0.2;
        if (vif.rst_n !== 1'b1) return;
        if (vif.name_ready !== '0) break;
      end
      ready_edges_seen = edges;
      if (near_edge) return;
      releases_timed++;
      if (edges != READY_EDGES)
        fail($sformatf("name_ready rose after %0d clk edges from the reset release, expected %0d",
                       edges, READY_EDGES));
    endtask

    task watch_ring_reset();
      /* verilator no_inline_task */
      forever begin
        @(vif.drive_ring_rst_n);
        reset_event_ring = ring_cycle;
        if (vif.ring_rst_n !== 1'b1) ring_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
        else ring_check_from = ring_cycle + 12;
      end
    endtask

    task core_reset(real length_ns);
      /* verilator no_inline_task */
      @(negedge vif.clk);
      #1.3;
      set_core_reset(0);
      #(length_ns);
      set_core_reset(1);
    endtask

    task wait_open(int timeout = 4000);
      /* verilator no_inline_task */
      longint deadline = cycle + timeout;
      repeat (2) @(negedge vif.clk);
      while ((sweeping || vif.rst_n !== 1'b1) && cycle < deadline) @(negedge vif.clk);
      if (sweeping || vif.rst_n !== 1'b1) fail("block did not open after reset");
    endtask

    // Ring side: monitor and bus-functional model

    bit [8:0] ring_in_history [HISTORY];
    bit [8:0] ring_out_history [HISTORY];
    int       ring_position = 0;
    bit [7:0] ring_address = 0;
    longint   ring_check_from = 0;


    function void sample_ring();
      /* verilator no_inline_task */
      bit [8:0] previous;
      ring_cycle++;
      ring_in_history[ring_cycle % HISTORY] = {vif.ring_in_frame, vif.ring_in_data};
      ring_out_history[ring_cycle % HISTORY] = {vif.ring_out_frame, vif.ring_out_data};
      previous = ring_in_history[(ring_cycle - 1) % HISTORY];

      if (vif.ring_rst_n !== 1'b1 && xcheck_on && vif.ring_out_frame !== 1'b0)
        fail("ring_out_frame high during ring reset");
      if (ring_cycle >= ring_check_from) begin
        if (vif.ring_out_frame !== previous[8])
          fail($sformatf("ring_out_frame %b, expected %b one cycle after the input", vif.ring_out_frame, previous[8]));
        else if (previous[8]) begin
          if (ring_position == 0) ring_address = previous[7:0];
          if (ring_address != RING_NODE && vif.ring_out_data !== previous[7:0])
            fail($sformatf("foreign frame byte %0d changed: %02x, expected %02x", ring_position,
                           vif.ring_out_data, previous[7:0]));
          if (ring_address == RING_NODE && ring_position == 0 && vif.ring_out_data !== RING_NODE)
            fail($sformatf("own frame address byte %02x", vif.ring_out_data));
        end
      end
      ring_position = previous[8] ? ring_position + 1 : 0;
    endfunction

    task ring_loop();
      /* verilator no_inline_task */
      forever begin
        @(negedge vif.ring_clk);
        #19.0;
        sample_ring();
      end
    endtask

    task ring_idle(int cycles);
      /* verilator no_inline_task */
      repeat (cycles) begin
        @(negedge vif.ring_clk);
        vif.ring_in_frame = 0;
        vif.ring_in_data = 8'(source.next());
      end
    endtask

    // Sends count bytes of a frame; returns what the node sent on, and the edge of byte 0
    task ring_send(input bit [7:0] bytes [6], input int count,
                   output bit [7:0] outputs [6], output longint first);
      /* verilator no_inline_task */
      for (int i = 0; i < count; i++) begin
        @(negedge vif.ring_clk);
        vif.ring_in_frame = 1;
        vif.ring_in_data = bytes[i];
        if (i == 0) first = ring_cycle + 1;
      end
      ring_idle(1);
      while (ring_cycle < first + count) @(posedge vif.ring_clk);
      for (int i = 0; i < 6; i++) outputs[i] = ring_out_history[(first + 1 + i) % HISTORY][7:0];
    endtask

    // what the next own frame must report
    bit       ring_known = 0;
    bit       ring_last_read = 0;
    bit       ring_last_write = 0;
    bit       ring_data_known = 0;
    bit [31:0] ring_data = '0;
    longint   ring_request_first = -1000;
    longint   ring_request_done = -1000;

    function bit ring_quiet_since(longint from);
      /* verilator no_inline_task */
      return reset_event_ring < from && vif.rst_n === 1'b1 && vif.ring_rst_n === 1'b1;
    endfunction

    task ring_access(input bit [7:0] command, input bit [31:0] write_data, input int count,
                     output bit [7:0] response, output bit [31:0] read_data);
      /* verilator no_inline_task */
      bit [7:0] bytes [6];
      bit [7:0] outputs [6];
      longint first;
      bit spaced, certain, core_down;
      bytes = '{RING_NODE, command, write_data[7:0], write_data[15:8], write_data[23:16], write_data[31:24]};
      core_down = (vif.rst_n === 1'b0) && reset_event_ring < ring_cycle - 4;
      ring_send(bytes, count, outputs, first);
      response = outputs[1];
      read_data = {outputs[5], outputs[4], outputs[3], outputs[2]};
      spaced = first + 1 - ring_request_done >= RING_GAP;
      certain = ring_known && spaced && ring_quiet_since(ring_request_first - 8);

      if (count >= 2 && ring_cycle >= ring_check_from) begin
        if (response[7] !== 1'b1 || response[6:4] !== 3'b000)
          fail($sformatf("ring response byte %02x: bit 7 must be 1 and bits 6:4 zero", response));
        if (core_down && vif.rst_n === 1'b0 && response[2] !== 1'b1)
          fail($sformatf("ring response %02x without core not ready while the core is in reset", response));
        if (ring_quiet_since(first - 8) && response[2] !== 1'b0)
          fail($sformatf("ring response %02x reports core not ready", response));
        if (certain) begin
          if (response[1] !== 1'b0) fail($sformatf("ring response %02x busy long after the request", response));
          if (response[0] !== ring_last_read || response[3] !== ring_last_write)
            fail($sformatf("ring response %02x, expected read %0d write %0d", response, ring_last_read, ring_last_write));
          if (ring_data_known && count == 6 && read_data !== ring_data)
            fail($sformatf("ring read data %08x, expected %08x", read_data, ring_data));
        end
      end

      if (count == 6) begin
        if (core_down && vif.rst_n === 1'b0) begin
          // dropped: the last completed request stays
        end else if (certain || (!ring_known && spaced && ring_quiet_since(first - 8))) begin
          ring_known = ring_quiet_since(first - 8);
          if (!command[7]) begin
            ring_last_read = 1;
            ring_last_write = 0;
            ring_data_known = (command[6:0] == REG_ID);
            ring_data = ID_VALUE;
          end else begin
            ring_last_read = 0;
            ring_last_write = 1;
            if (certain && response[0]) begin
              ring_data_known = 1;
              ring_data = read_data;
            end
          end
        end else begin
          ring_known = 0;
        end
        ring_request_first = first;
        ring_request_done = first + 5;
      end
    endtask

    task own_frame(input bit [7:0] command, input bit [31:0] write_data, input int count,
                   output bit [7:0] response, output bit [31:0] read_data);
      /* verilator no_inline_task */
      ring_access(command, write_data, count, response, read_data);
    endtask

    task foreign_frame(input bit [7:0] bytes [6], input int count);
      /* verilator no_inline_task */
      bit [7:0] outputs [6];
      longint first;
      ring_send(bytes, count, outputs, first);
    endtask

    task ring_wait(int cycles);
      /* verilator no_inline_task */
      ring_idle(cycles);
    endtask

    task reg_write(int index, bit [31:0] value);
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] data;
      own_frame({1'b1, 7'(index)}, value, 6, response, data);
      ring_wait(RING_GAP);
    endtask

    // A read returns its data in the next own frame, which reads ID
    task reg_read(int index, output bit [31:0] value);
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] data;
      own_frame({1'b0, 7'(index)}, '0, 6, response, data);
      ring_wait(RING_GAP);
      own_frame({1'b0, 7'(REG_ID)}, '0, 6, response, value);
      if (response[0] !== 1'b1) fail($sformatf("read of register %02x not completed: response %02x", index, response));
      ring_wait(RING_GAP);
    endtask

    task expect_register(int index, bit [31:0] expected, string what);
      /* verilator no_inline_task */
      bit [31:0] value;
      reg_read(index, value);
      if (value !== expected) fail($sformatf("%s: register %02x reads %08x, expected %08x", what, index, value, expected));
    endtask

    // Polls a register until (value & mask) == want, or for want all ones until any bit
    // under the mask is set; returns the OR of every value seen
    task poll_register(int index, bit [31:0] mask, bit [31:0] want, int tries,
                       output bit [31:0] seen);
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] value;
      seen = '0;
      own_frame({1'b0, 7'(index)}, '0, 6, response, value);
      for (int t = 0; t < tries; t++) begin
        ring_wait(RING_GAP);
        own_frame({1'b0, 7'(index)}, '0, 6, response, value);
        seen |= value;
        if ((value & mask) == want || (want == '1 && (value & mask) != 0)) begin
          ring_wait(RING_GAP);
          return;
        end
      end
      fail($sformatf("register %02x never reached %08x under mask %08x", index, want, mask));
    endtask

    // Register writes timed against clk

    realtime clock_origin = 0;
    longint  clock_origin_edge = 0;
    realtime clock_period = 0;
    realtime ring_fall_origin = 0;
    realtime ring_rise_delay = 0;
    realtime ring_period = 0;

    task measure_clocks();
      /* verilator no_inline_task */
      @(posedge vif.clk);
      clock_origin = $realtime;
      clock_origin_edge = cycle;
      @(posedge vif.clk);
      clock_period = $realtime - clock_origin;
      @(negedge vif.ring_clk);
      ring_fall_origin = $realtime;
      @(posedge vif.ring_clk);
      ring_rise_delay = $realtime - ring_fall_origin;
      @(negedge vif.ring_clk);
      ring_period = $realtime - ring_fall_origin;
    endtask

    function realtime ring_fall_after(realtime earliest);
      /* verilator no_inline_task */
      return ring_fall_origin + $ceil((earliest - ring_fall_origin) / ring_period) * ring_period;
    endfunction

    // Edge at which the core takes a write whose byte 0 goes out at the falling ring_clk
    // edge start: the third clk edge after the ring edge that samples byte 5. A ring edge
    // within 0.3 ns of a clk edge may or may not make that clk edge, so it gives -1.
    function longint write_taken_edge(realtime start);
      /* verilator no_inline_task */
      realtime sampled = start + 5 * ring_period + ring_rise_delay;
      longint passed = longint'($floor((sampled - clock_origin) / clock_period));
      realtime lead = sampled - (clock_origin + passed * clock_period);
      if (lead < 0.3 || clock_period - lead < 0.3) return -1;
      return clock_origin_edge + passed + 3;
    endfunction

    // First usable ring slot at or after a time
    function realtime write_slot(realtime earliest);
      /* verilator no_inline_task */
      realtime start = ring_fall_after(earliest);
      while (write_taken_edge(start) < 0) start += ring_period;
      return start;
    endfunction

    task write_at(realtime start, int index, bit [31:0] value);
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] data;
      if ($realtime > start - ring_period - 0.5) fail("a timed register write missed its ring slot");
      while ($realtime < start - ring_period - 0.5) @(negedge vif.ring_clk);
      own_frame({1'b1, 7'(index)}, value, 6, response, data);
    endtask

    // Stimulus helpers

    function void send(int lane, int kind, string text, bit start = 0, bit stop = 0,
                       int gap = 0, int tag = 0);
      /* verilator no_inline_task */
      append(send_queue[lane], string_beats(kind, to_bytes(text), start, stop, gap, tag, source, 0));
    endfunction

    function void send_bytes(int lane, int kind, byte_queue_t text, bit start = 0,
                             bit stop = 0, int gap = 0, int tag = 0);
      /* verilator no_inline_task */
      append(send_queue[lane], string_beats(kind, text, start, stop, gap, tag, source, 0));
    endfunction

    // A URI of whole beats followed by an empty last beat
    function void send_empty_ended(int lane, byte_queue_t text, int tag = 0);
      /* verilator no_inline_task */
      beat_t beat;
      send_bytes(lane, 3, text);
      send_queue[lane][$].last = 0;
      beat = send_queue[lane][$];
      beat.data = '0;
      beat.length = 0;
      beat.last = 1;
      beat.start = 0;
      beat.stop = 0;
      beat.gap = 0;
      beat.tag = tag;
      send_queue[lane].push_back(beat);
    endfunction

    function void set_traffic(int valid, int result, int export_pct);
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++) begin
        valid_percent[l] = valid;
        result_percent[l] = result;
        result_block[l] = 0;
      end
      export_percent = export_pct;
      export_block = 0;
    endfunction

    function bit lanes_empty();
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++)
        if (send_queue[l].size() > 0 || presenting[l] || gap_left[l] > 0) return 0;
      return 1;
    endfunction

    function bit results_done();
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++)
        if (model.results[l].size() > 0) return 0;
      return 1;
    endfunction

    task wait_sent(int timeout = 20000);
      /* verilator no_inline_task */
      longint deadline = cycle + timeout;
      while (!lanes_empty() && cycle < deadline) @(negedge vif.clk);
      if (!lanes_empty()) fail("beats still waiting at the lanes");
    endtask

    task wait_idle(int timeout = 20000);
      /* verilator no_inline_task */
      longint deadline = cycle + timeout;
      while (!(lanes_empty() && results_done() && model.exports.size() == 0) && cycle < deadline)
        @(negedge vif.clk);
      if (!lanes_empty() || !results_done() || model.exports.size() != 0) begin
        string counts = "";
        for (int l = 0; l < LANES; l++) counts = {counts, $sformatf(" %0d", model.results[l].size())};
        fail($sformatf("not idle after %0d cycles: results%s, exports %0d", timeout, counts,
                       model.exports.size()));
      end
      repeat (4) @(negedge vif.clk);
    endtask

    task cycles(int count);
      /* verilator no_inline_task */
      repeat (count) @(negedge vif.clk);
    endtask

    function void flush_lanes();
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++) begin
        send_queue[l].delete();
        gap_left[l] = 0;
      end
    endfunction

    function bit [27:0] result_of(int tag);
      /* verilator no_inline_task */
      if (!captured.exists(tag)) begin
        fail($sformatf("no result for tagged string %0d", tag));
        return '0;
      end
      return captured[tag];
    endfunction

    function void expect_fields(int tag, int status, int ns_status, int ns_id, string what);
      /* verilator no_inline_task */
      bit [27:0] r = result_of(tag);
      if ((status >= 0 && r[23:22] != status) || r[25:24] != ns_status || (ns_id >= 0 && r[19:10] != ns_id))
        fail($sformatf("%s: %s, expected status %0d ns_status %0d ns %0d", what, describe(r),
                       status, ns_status, ns_id));
    endfunction

    // A string not in the table whose set index is the given one
    function byte_queue_t string_in_set(string stem, int set, int length = 0);
      /* verilator no_inline_task */
      for (int n = 0; n < 1000000; n++) begin
        string text = $sformatf("%s%0d", stem, n);
        byte_queue_t bytes;
        while (length > 0 && text.len() < length) text = {text, "x"};
        bytes = to_bytes(text);
        if (fingerprint(bytes) % TABLE_SETS == set && !model.is_known(bytes)) return bytes;
      end
      return to_bytes(stem);
    endfunction

    // Strings of one length that are all new and fit their sets
    function void fresh_strings(string stem, int length, int count, ref byte_queue_t list [$]);
      /* verilator no_inline_task */
      int used [TABLE_SETS];
      foreach (used[s]) used[s] = model.set_used[s];
      for (int n = 0; list.size() < count && n < 1000000; n++) begin
        string text = $sformatf("%s%0d/", stem, n);
        byte_queue_t bytes;
        bit [55:0] fp;
        bytes = to_bytes(text);
        while (bytes.size() < length) bytes.push_back(8'h61 + bytes.size() % 26);
        while (bytes.size() > length) void'(bytes.pop_back());
        fp = fingerprint(bytes);
        if (used[fp[8:0]] < 2 && !model.is_known(bytes) && model.next_id + list.size() < TABLE_IDS) begin
          used[fp[8:0]]++;
          list.push_back(bytes);
        end
      end
    endfunction

    function byte_queue_t padded(string text, int length);
      /* verilator no_inline_task */
      byte_queue_t bytes = to_bytes(text);
      while (bytes.size() < length) bytes.push_back(8'h61 + bytes.size() % 26);
      return bytes;
    endfunction

    task check_counters(string what);
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++) begin
        expect_register(REG_STRINGS + l, model.strings[l], $sformatf("%s STRINGS[%0d]", what, l));
        expect_register(REG_INSERTS + l, model.inserts[l], $sformatf("%s INSERTS[%0d]", what, l));
        expect_register(REG_ERRORS + l, model.errors[l], $sformatf("%s ERRORS[%0d]", what, l));
      end
      expect_register(REG_NEXT_ID, model.next_id, {what, " NEXT_ID"});
    endtask

    // Random documents on every lane for a number of cycles
    document_source documents [LANES];

    task random_traffic(int length, bit vary_pressure);
      /* verilator no_inline_task */
      longint stop_at = cycle + length;
      int phase_end = 0;
      while (cycle < stop_at) begin
        @(negedge vif.clk);
        for (int l = 0; l < LANES; l++)
          while (send_queue[l].size() < 6) documents[l].next_tag(send_queue[l]);
        if (vary_pressure && cycle >= phase_end) begin
          int mode = source.range(0, 5);
          phase_end = int'(cycle) + source.range(50, 400);
          for (int l = 0; l < LANES; l++) begin
            valid_percent[l] = source.range(40, 100);
            result_percent[l] = (mode == 1) ? source.range(5, 30) : source.range(50, 100);
            result_block[l] = (mode == 2 && l == source.range(0, LANES - 1));
          end
          export_percent = (mode == 3) ? source.range(0, 10) : source.range(40, 100);
          export_block = (mode == 4);
        end
      end
    endtask

    task drain_traffic();
      /* verilator no_inline_task */
      set_traffic(100, 100, 100);
      wait_sent();
      for (int l = 0; l < LANES; l++) begin
        while (documents[l].open_elements.size() > 0) documents[l].end_tag(send_queue[l]);
      end
      wait_idle();
    endtask

    // Workload: SOAP traffic on every lane in every cycle

    task test_workload();
      /* verilator no_inline_task */
      real throughput;
      realtime window_start, window_end;
      set_traffic(100, 100, 100);
      for (int l = 0; l < LANES; l++) documents[l] = new(source, l, 1);

      // warm-up: the vocabulary once
      foreach (element_names[i]) send(i % LANES, 0, element_names[i]);
      foreach (attribute_names[i]) send(i % LANES, 1, attribute_names[i]);
      foreach (prefixes[i]) send(i % LANES, 2, prefixes[i]);
      foreach (short_uris[i]) send(i % LANES, 3, short_uris[i]);
      send(0, 1, "lang");
      send(1, 1, "space");
      wait_idle();

      for (int l = 0; l < LANES; l++) documents[l].next_tag(send_queue[l]);
      window_start = $realtime;
      throughput_on = 1;
      while (window_cycles < 6000) begin
        @(negedge vif.clk);
        for (int l = 0; l < LANES; l++)
          while (send_queue[l].size() < 8) documents[l].next_tag(send_queue[l]);
      end
      throughput_on = 0;
      window_end = $realtime;

      // all-hit phase for the latency
      for (int l = 0; l < LANES; l++) documents[l].new_name_permille = 0;
      latency_from = cycle + 60;
      latency_on = 1;
      repeat (2000) begin
        @(negedge vif.clk);
        for (int l = 0; l < LANES; l++)
          while (send_queue[l].size() < 8) documents[l].next_tag(send_queue[l]);
      end
      for (int l = 0; l < LANES; l++)
        while (documents[l].open_elements.size() > 0) documents[l].end_tag(send_queue[l]);
      wait_idle();
      latency_on = 0;

      throughput = 100.0 * (real'(window_strings) / LANES) / real'(window_cycles - window_insert_cycles);
      $display("workload: %0d strings in %0d cycles, %0d insert cycles", window_strings, window_cycles,
               window_insert_cycles);
      $display("FIGURE throughput_pct %0.2f", throughput);
      $display("FIGURE hit_latency_cycles %0d", latency_max);
      $display("FIGURE workload_start_ns %0d", longint'(window_start));
      $display("FIGURE workload_end_ns %0d", longint'(window_end));
      if (throughput < 98.0) fail($sformatf("throughput %0.2f%% below 98%%", throughput));
      if (latency_max > 12 || latency_max == 0) fail($sformatf("hit latency %0d cycles", latency_max));
      check_counters("workload");
    endtask

    // Random traffic with back-pressure

    task test_random();
      /* verilator no_inline_task */
      for (int l = 0; l < LANES; l++) documents[l] = new(source, l, 0);
      set_traffic(80, 80, 80);
      random_traffic(7000, 1);
      drain_traffic();
      check_counters("random");
    endtask

    // Directed cases

    // One new name on two lanes, d cycles apart, in both orders and across the table
    // copies; then one name on all lanes
    task cold_pairs(string stem);
      /* verilator no_inline_task */
      int last_lane = LANES - 1;
      for (int d = 0; d < 9; d++) begin
        for (int order = 0; order < 4; order++) begin
          string name = $sformatf("%s%0d_%0d", stem, d, order);
          int first = (order < 2) ? order : (order == 2 ? last_lane : 0);
          int second = (order < 2) ? 1 - order : (order == 2 ? 1 : last_lane);
          send(first, 0, name);
          send(second, order % 2, name, 0, 0, d);
          wait_sent(2000);
        end
      end
      for (int l = 0; l < LANES; l++) send(l, 0, {stem, "All"});
      foreach (element_names[i]) if (i < 8) for (int l = 0; l < LANES; l++) send(l, 0, element_names[i]);
    endtask

    // Registered table pins, fetch cycle and pending window

    // First set at or after start with no way in use
    function int empty_set(int start);
      /* verilator no_inline_task */
      for (int s = start; s < start + TABLE_SETS; s++)
        if (model.set_used[s % TABLE_SETS] == 0) return s % TABLE_SETS;
      return start;
    endfunction

    // A set with one way left, then two new strings of it d cycles apart on lanes 0
    // and 1, and a hit on the set's first string. In variant 1 a new 128-byte URI ends
    // in the first string's group, so that group holds 11 cycles instead of 2. In
    // variant 2 a new name on the last lane is one group ahead of the second string, so
    // the second string compares with the pending inserts again while that group holds.
    // At d = 3 the second string is in fetch while the first is written.
    task window_cases();
      /* verilator no_inline_task */
      byte_queue_t known, first, second;
      byte_queue_t others [$];
      int tag = 6000;
      int set = 260;
      for (int variant = 0; variant < 3; variant++) begin
        for (int d = 0; d <= 10; d++) begin
          int base = tag + 100 * variant + 10 * d;
          int lead = (variant == 1) ? 3 : 0;
          set = empty_set(set + 1);
          known = string_in_set("WindowKnown", set);
          send_bytes(LANES - 1, 1, known, 0, 0, 0, base);
          wait_idle();
          first = string_in_set("WindowFirst", set);
          second = string_in_set("WindowSecond", set);
          others.delete();
          if (variant == 1) fresh_strings($sformatf("urn:window:%0d:", d), 128, 4, others);
          if (variant == 2) fresh_strings($sformatf("WindowOther%0d_", d), 32, 4, others);
          while (others.size() > 1 && fingerprint(others[0]) % TABLE_SETS == set) void'(others.pop_front());
          if (variant == 1) send_bytes(LANES - 1, 3, others[0], 1, 1, 0, base + 1);
          if (variant == 2) send_bytes(LANES - 1, 1, others[0], 0, 0, (d > 0) ? d - 1 : 0, base + 1);
          send_bytes(0, 1, first, 0, 0, lead, base + 2);
          send_bytes(1, 1, second, 0, 0, lead + d, base + 3);
          send_bytes(LANES - 1, 1, known, 0, 0, (variant == 2) ? 0 : d, base + 4);
          wait_idle();
          send_bytes(0, 1, second, 0, 0, 0, base + 5);
          send_bytes(1, 1, first, 0, 0, 0, base + 6);
          wait_idle();
          if (variant > 0) expect_fields(base + 1, NEW, NS_NONE, 0, $sformatf("other new string, d = %0d", d));
          expect_fields(base + 2, NEW, NS_NONE, 0, $sformatf("first string of set %0d, d = %0d", set, d));
          expect_fields(base + 3, NOT_INTERNED, NS_NONE, 0, $sformatf("second string of set %0d, d = %0d", set, d));
          expect_fields(base + 4, KNOWN, NS_NONE, 0, $sformatf("hit on set %0d, d = %0d", set, d));
          expect_fields(base + 5, NOT_INTERNED, NS_NONE, 0, $sformatf("second string again, d = %0d", d));
          expect_fields(base + 6, KNOWN, NS_NONE, 0, $sformatf("first string again, d = %0d", d));
          if (result_of(base + 6)[9:0] != result_of(base + 2)[9:0])
            fail($sformatf("first string of set %0d changed identifier, d = %0d", set, d));
        end
      end
    endtask

    // New strings of the given lengths in one group, none for a negative length, and a
    // check from STALL that the front held max(w + C, k + 1) cycles for them, w being
    // the cycles that export room takes. A length of 0 is the empty URI.
    task expect_hold(int lengths [LANES], int wait_cycles, string what);
      /* verilator no_inline_task */
      bit [31:0] stall_start, stall_end;
      int cost = 0;
      int count = 0;
      int expected;
      reg_read(REG_STALL, stall_start);
      for (int l = 0; l < LANES; l++) begin
        byte_queue_t list [$];
        byte_queue_t empty;
        if (lengths[l] > 0) begin
          fresh_strings($sformatf("h%0d", l), lengths[l], 1, list);
          send_bytes(l, 1, list[0]);
        end else if (lengths[l] == 0) begin
          send_bytes(l, 3, empty, 1, 1);
        end
        if (lengths[l] >= 0) begin
          cost += insert_cost(lengths[l]);
          count++;
        end
      end
      expected = (wait_cycles + cost > count + 1) ? wait_cycles + cost : count + 1;
      wait_results();
      reg_read(REG_STALL, stall_end);
      if (stall_end - stall_start != expected)
        fail($sformatf("%s: the front held %0d cycles, expected %0d", what, stall_end - stall_start, expected));
    endtask

    task wait_results(int timeout = 4000);
      /* verilator no_inline_task */
      longint deadline = cycle + timeout;
      while (!(lanes_empty() && results_done()) && cycle < deadline) @(negedge vif.clk);
      if (!lanes_empty() || !results_done()) fail("results still missing");
      repeat (4) @(negedge vif.clk);
    endtask

    // Hold lengths with the export buffer empty (w = 0), then with the buffer nearly
    // full, where room is granted a cycle late (w = 1) while the table write goes
    // ahead. There a lone new empty string holds 2 cycles, not w + max(C, k + 1) = 3,
    // and a lone 4-byte name 3 cycles, which shows that w was 1.
    task hold_cases();
      /* verilator no_inline_task */
      int none [LANES];
      int lengths [LANES];
      byte_queue_t names [$];
      foreach (none[l]) none[l] = -1;

      core_reset(200.0);
      wait_open();
      set_traffic(100, 100, 100);
      lengths = none;
      lengths[0] = 0;
      expect_hold(lengths, 0, "lone new empty string");
      lengths[0] = 20;
      expect_hold(lengths, 0, "lone new 20-byte name");
      lengths[0] = 4;
      expect_hold(lengths, 0, "lone new 4-byte name");
      lengths = none;
      lengths[1] = 16;
      expect_hold(lengths, 0, "lone new 16-byte name on lane 1");
      foreach (lengths[l]) lengths[l] = 4;
      expect_hold(lengths, 0, "new 4-byte names on every lane");
      foreach (lengths[l]) lengths[l] = (l % 3 == 0) ? 32 : (l % 3 == 1) ? 17 : 5;
      expect_hold(lengths, 0, "new names of 32, 17 and 5 bytes");
      wait_idle();

      core_reset(200.0);
      wait_open();
      set_traffic(100, 100, 100);
      export_block = 1;
      fresh_strings("FillName", 32, 166, names);
      foreach (names[i]) send_bytes(i % LANES, 1, names[i]);
      wait_results(8000);
      lengths = none;
      lengths[0] = 0;
      expect_hold(lengths, 1, "lone new empty string with the export buffer nearly full");
      lengths[0] = 4;
      expect_hold(lengths, 1, "lone new 4-byte name with the export buffer nearly full");
      export_block = 0;
      wait_idle();
    endtask

    // Export words under fixed export_ready patterns, against the four-word queue at
    // the port and the two words in flight from the macros
    task export_pattern_cases();
      /* verilator no_inline_task */
      int periods [6] = '{2, 3, 4, 5, 7, 9};
      int highs [6] = '{1, 1, 3, 1, 2, 8};
      byte_queue_t names [$];
      set_traffic(100, 100, 100);
      foreach (periods[p]) begin
        names.delete();
        fresh_strings($sformatf("Pattern%0d_", p), 32, 40, names);
        export_period = periods[p];
        export_high = highs[p];
        foreach (names[i]) send_bytes(i % LANES, i % 2, names[i]);
        wait_idle();
      end
      export_period = 0;
    endtask

    task test_directed();
      /* verilator no_inline_task */
      byte_queue_t names [$];
      byte_queue_t uris [$];
      int tag = 1000;

      // cold start, then again with the export held
      set_traffic(100, 100, 100);
      cold_pairs("Cold");
      wait_idle();
      core_reset(200.0);
      wait_open();
      export_block = 1;
      cold_pairs("Cold");
      cycles(150);
      export_block = 0;
      wait_idle();
      export_percent = 30;
      cold_pairs("Warm");
      wait_idle();

      // xml prefix without and with a declaration
      tag = 2000;
      send(1, 0, "Body", 1, 0);
      send(1, 1, "xml:lang", 0, 0, 0, tag);
      send(1, 1, "xml:space", 0, 0, 0, tag + 1);
      send(1, 2, "xml", 1, 0);
      send(1, 3, XML_URI, 0, 0, 0, tag + 2);
      send(1, 0, "Text");
      send(1, 1, "xml:lang", 0, 0, 0, tag + 3);
      send(1, 0, "Text", 0, 1);
      send(1, 0, "Body", 0, 1);
      wait_idle();
      expect_fields(tag, NEW, NS_BOUND, 0, "xml:lang without a declaration");
      expect_fields(tag + 1, NEW, NS_BOUND, 0, "xml:space without a declaration");
      expect_fields(tag + 2, KNOWN, NS_NONE, 0, "declaration of the XML namespace");
      if (result_of(tag + 2)[9:0] != 0) fail("the XML namespace URI did not hit identifier 0");
      expect_fields(tag + 3, KNOWN, NS_BOUND, 0, "xml:lang with a declaration");

      // <a xmlns="urn:x"><b xmlns=""/></a>, then without declarations
      send(2, 3, "urn:x", 1, 0);
      send(2, 0, "a", 0, 0, 0, tag + 10);
      send(2, 3, "", 1, 0);
      send(2, 0, "b", 0, 1, 0, tag + 11);
      send(2, 0, "a", 0, 1);
      send(2, 0, "a", 1, 0);
      send(2, 0, "b", 1, 1, 0, tag + 12);
      send(2, 0, "a", 0, 1);
      wait_idle();
      expect_fields(tag + 10, -1, NS_BOUND, -1, "a in urn:x");
      expect_fields(tag + 11, -1, NS_NONE, 0, "b under xmlns=\"\"");
      expect_fields(tag + 12, -1, NS_NONE, 0, "b without declarations");
      if (result_of(tag + 11)[25:24] != result_of(tag + 12)[25:24] ||
          result_of(tag + 11)[19:0] != result_of(tag + 12)[19:0])
        fail("b under xmlns=\"\" differs from b without declarations");

      // a colon at byte 0 is an empty prefix, the default namespace for attributes too
      send(2, 3, "urn:colon", 1, 0, 0, tag + 20);
      send(2, 0, ":Lead", 0, 0, 0, tag + 21);
      send(2, 1, ":lead", 0, 0, 0, tag + 22);
      send(2, 1, "lead", 0, 0, 0, tag + 23);
      send(2, 0, ":Lead", 0, 1);
      send(2, 0, ":Lead", 1, 1, 0, tag + 24);
      wait_idle();
      expect_fields(tag + 21, -1, NS_BOUND, result_of(tag + 20)[9:0], "element with a colon at byte 0");
      expect_fields(tag + 22, -1, NS_BOUND, result_of(tag + 20)[9:0], "attribute with a colon at byte 0");
      expect_fields(tag + 23, -1, NS_NONE, 0, "unprefixed attribute");
      expect_fields(tag + 24, -1, NS_NONE, 0, "colon at byte 0 without a declaration");

      // p bound to A at depth 1 and to B at depth 2, nesting to depth 66 and back
      tag = 2100;
      send(1, 2, "p", 1, 0);
      send(1, 3, "urn:depth:a", 0, 0, 0, tag);
      send(1, 0, "Outer");
      send(1, 2, "p", 1, 0);
      send(1, 3, "urn:depth:b", 0, 0, 0, tag + 1);
      send(1, 0, "p:Inner", 0, 0, 0, tag + 2);
      for (int depth = 3; depth <= 66; depth++) begin
        send(1, 0, "p:Nest", 1, 0, 0, tag + 100 + depth);
        if (depth >= 63) begin
          send(1, 1, "p:level", 0, 0, 0, tag + 200 + depth);
          send(1, 1, "level", 0, 0, 0, tag + 300 + depth);
        end
      end
      wait_idle();
      expect_register(REG_STATUS, 32'h20, "STATUS with lane 1 at depth 66");
      for (int depth = 66; depth >= 3; depth--) begin
        send(1, 0, "p:Nest", 0, 1, 0, tag + 400 + depth);
        if (depth == 64) send(1, 1, "p:level", 0, 0, 0, tag + 500);
      end
      send(1, 0, "p:x", 1, 0, 0, tag + 501);
      send(1, 0, "p:x", 0, 1);
      send(1, 0, "p:Inner", 0, 1, 0, tag + 502);
      send(1, 1, "p:back", 0, 0, 0, tag + 503);
      send(1, 0, "Outer", 0, 1);
      wait_idle();
      expect_register(REG_STATUS, 32'h00, "STATUS after depth 66 closed");
      for (int depth = 3; depth <= 66; depth++) begin
        int status = (depth > 63) ? NS_UNRESOLVED : NS_BOUND;
        int id = (depth > 63) ? 0 : int'(result_of(tag + 1)[9:0]);
        expect_fields(tag + 100 + depth, -1, status, id, $sformatf("start tag at depth %0d", depth));
        expect_fields(tag + 400 + depth, -1, status, id, $sformatf("end tag at depth %0d", depth));
        if (depth >= 63) begin
          expect_fields(tag + 200 + depth, -1, status, id, $sformatf("prefixed attribute at depth %0d", depth));
          expect_fields(tag + 300 + depth, -1, (depth > 63) ? NS_UNRESOLVED : NS_NONE, 0,
                        $sformatf("unprefixed attribute at depth %0d", depth));
        end
      end
      expect_fields(tag + 500, -1, NS_BOUND, result_of(tag + 1)[9:0], "attribute at depth 63 after the overflow");
      expect_fields(tag + 501, -1, NS_BOUND, result_of(tag + 1)[9:0], "p:x at depth 3 after depth 66");
      expect_fields(tag + 502, -1, NS_BOUND, result_of(tag + 1)[9:0], "end tag at depth 2");
      expect_fields(tag + 503, -1, NS_BOUND, result_of(tag)[9:0], "p at depth 1 again");

      // all-new 32-byte names and 128-byte URIs
      fresh_strings("BurstName", 32, 160, names);
      fresh_strings("http://example.org/burst/", 128, 48, uris);
      export_percent = 50;
      foreach (names[i]) send_bytes(i % LANES, i % 2, names[i]);
      wait_sent();
      export_block = 1;
      foreach (uris[i]) send_bytes(i % LANES, 3, uris[i], 1, 1);
      cycles(400);
      export_block = 0;
      export_percent = 100;
      wait_idle();
      names.delete();
      uris.delete();
      fresh_strings("MixedName", 32, 40, names);
      fresh_strings("urn:mixed:", 100, 40, uris);
      export_percent = 60;
      foreach (names[i]) begin
        send_bytes(i % LANES, 0, names[i]);
        send_bytes((i + 1) % LANES, 3, uris[i], 1, 1);
      end
      wait_idle();
      export_percent = 100;

      // back-to-back WS-Security declarations, new and then known
      tag = 1000;
      for (int round = 0; round < 5; round++) begin
        for (int l = 0; l < LANES; l++) begin
          send(l, 2, "wsse", 1, 0);
          send(l, 3, WSSE_URI);
          send(l, 2, "wsu");
          send(l, 3, WSU_URI);
          send(l, 0, "wsse:Security", 0, 0, 0, tag + 10*l + round);
          send(l, 1, "wsu:Id", 0, 0, 0, tag + 100 + 10*l + round);
          send(l, 0, "wsse:Security", 0, 1);
        end
        if (round == 0) wait_idle();
        else if (round == 1) for (int l = 0; l < LANES; l++) no_stall[l] = 1;
      end
      wait_sent();
      for (int l = 0; l < LANES; l++) no_stall[l] = 0;
      wait_idle();
      for (int l = 0; l < LANES; l++) begin
        expect_fields(tag + 10*l + 4, KNOWN, NS_BOUND, -1, "wsse:Security");
        expect_fields(tag + 100 + 10*l + 4, KNOWN, NS_BOUND, -1, "wsu:Id");
      end

      // a full result queue stops only its own lane
      result_block[0] = 1;
      for (int i = 0; i < 80; i++) for (int l = 0; l < LANES; l++) send(l, 0, element_names[i % 8]);
      cycles(40);
      for (int l = 1; l < LANES; l++) no_stall[l] = 1;
      cycles(30);
      for (int l = 1; l < LANES; l++) no_stall[l] = 0;
      if (send_queue[0].size() < 40) fail("lane 0 went on with its result queue full");
      result_block[0] = 0;
      wait_idle();

      window_cases();
      export_pattern_cases();
      hold_cases();
      check_counters("directed");
    endtask

    // Clear and resume

    // Stops offering beats; only for lanes without an open string
    function void withdraw_lanes();
      /* verilator no_inline_task */
      flush_lanes();
      for (int l = 0; l < LANES; l++) presenting[l] = 0;
    endfunction

    function bit lane_open(int lane);
      /* verilator no_inline_task */
      return assembly_beats[lane] > 0 || after_prefix[lane];
    endfunction

    // During a drain: lets open strings finish through their last beat, and offers
    // one more beat on every lane that must stay closed
    task finish_open_strings();
      /* verilator no_inline_task */
      bit open [LANES];
      bit busy = 1;
      longint deadline = cycle + 3000;
      for (int l = 0; l < LANES; l++) begin
        beat_t keep [$];
        bit done;
        open[l] = lane_open(l);
        done = !open[l] || (presenting[l] && (current_beat[l].kind != 3 || current_beat[l].last));
        while (!done && send_queue[l].size() > 0) begin
          keep.push_back(send_queue[l].pop_front());
          done = keep[$].kind != 3 || keep[$].last;
        end
        send_queue[l] = keep;
        closed_expected[l] = !open[l];
        if (!open[l] && !presenting[l]) send(l, 0, "Closed");
      end
      while (busy && cycle < deadline) begin
        @(negedge vif.clk);
        busy = 0;
        for (int l = 0; l < LANES; l++)
          if (open[l] && (send_queue[l].size() > 0 || presenting[l])) busy = 1;
      end
      if (busy) fail("an open string was not taken during the drain");
      cycles(6);
      for (int l = 0; l < LANES; l++) begin
        closed_expected[l] = 1;
        if (lane_open(l)) fail($sformatf("lane %0d still has an open string after the drain", l));
        if (!presenting[l]) send(l, 0, "Closed");
      end
    endtask

    // Timed clears

    // RESUME in the ring slot start, which the core takes at edge taken. name_ready must
    // rise at the next edge, or with export words held back at the edge after the host
    // takes the last word.
    task resume_at(realtime start, longint taken, bit words_held);
      /* verilator no_inline_task */
      longint expected;
      fork
        write_at(start, REG_CONTROL, 32'h2);
        begin
          while (cycle < taken) @(negedge vif.clk);
          if (!words_held) for (int l = 0; l < LANES; l++) closed_expected[l] = 0;
        end
      join
      if (words_held) begin
        cycles(40);
        if (!ready_watch)
          fail($sformatf("the block opened at edge %0d with words in the export buffer", ready_rise_edge));
        export_block = 0;
        while (model.exports.size() > 0) @(negedge vif.clk);
        for (int l = 0; l < LANES; l++) closed_expected[l] = 0;
        expected = export_taken_edge + 1;
      end else begin
        expected = taken + 1;
      end
      while (cycle < expected + 2) @(negedge vif.clk);
      ready_watch = 0;
      if (ready_rise_edge != expected)
        fail($sformatf("name_ready rose at edge %0d, expected %0d (RESUME taken at edge %0d)",
                       ready_rise_edge, expected, taken));
    endtask

    // A RESUME taken offset edges from the first edge of the wait. One taken before it
    // must be ignored, and a second one then opens the block.
    task resume_timed(realtime start, longint taken, int offset, bit words_held);
      /* verilator no_inline_task */
      if (offset >= 0) begin
        resume_at(start, taken, words_held);
        return;
      end
      write_at(start, REG_CONTROL, 32'h2);
      cycles(40);
      if (!ready_watch)
        fail($sformatf("the block opened at edge %0d on a RESUME taken at edge %0d, %0d before the wait",
                       ready_rise_edge, taken, -offset));
      expect_register(REG_STATUS, 32'h4, "STATUS after a RESUME taken before the wait");
      start = write_slot($realtime + 40 * clock_period);
      resume_at(start, write_taken_edge(start), words_held);
    endtask

    // The drain ends on a URI that lane 0 holds back to a planned edge, so that the wait
    // begins offset edges before the core takes RESUME
    task drained_clear(int offset, bit words_held, int tag);
      /* verilator no_inline_task */
      byte_queue_t uri = to_bytes("urn:clear:timed");
      byte_queue_t names [$];
      bit [31:0] seen;
      realtime start;
      longint clear_taken, taken, last_edge;
      int latency;

      // hit latency of lane 0, with the URI known
      set_traffic(100, 100, 100);
      send(0, 0, "Timed");
      send_bytes(0, 3, uri);
      wait_idle();
      send(0, 0, "Timed", 0, 0, 0, tag);
      wait_idle();
      latency = int'(shown_at[tag] - accepted_at[tag]);

      if (words_held) begin
        fresh_strings("HeldWord", 20, 2 * LANES, names);
        export_block = 1;
        foreach (names[i]) send_bytes(i % LANES, 0, names[i]);
        wait_sent();
      end

      // lane 0 opens a declaration. The core takes CLEAR at edge clear_taken, lane 1 still
      // gets a beat in at the next edge, and lane 2 is closed from the one after.
      send(0, 2, "t", 1, 0);
      wait_sent();
      cycles(20);
      measure_clocks();
      start = write_slot($realtime + 40 * clock_period);
      clear_taken = write_taken_edge(start);
      fork
        write_at(start, REG_CONTROL, 32'h1);
        begin
          while (cycle < clear_taken - 1) @(negedge vif.clk);
          send(1, 0, "Timed", 0, 0, 0, tag + 5);
          @(negedge vif.clk);
          closed_expected[2] = 1;
          send(2, 0, "Closed", 0, 0, 0, tag + 3);
          @(negedge vif.clk);
          closed_expected[1] = 1;
          send(1, 0, "Closed", 0, 0, 0, tag + 2);
        end
      join
      poll_register(REG_STATUS, 32'h2, 32'h2, 40, seen);
      ready_rise_edge = -1;
      ready_watch = 1;

      // wait from edge last_edge + latency + 513, and RESUME at edge taken
      start = write_slot($realtime + (latency + 600) * clock_period);
      taken = write_taken_edge(start);
      last_edge = taken - offset - SWEEP_CYCLES - 1 - latency;
      $display("timed clear: clk %0.3f ns, ring %0.3f ns, hit latency %0d, last beat at edge %0d, RESUME at edge %0d",
               clock_period, ring_period, latency, last_edge, taken);
      fork
        begin
          while (cycle < last_edge - 2) @(negedge vif.clk);
          send_bytes(0, 3, uri, 0, 0, 0, tag + 10);
          while (cycle <= last_edge) @(negedge vif.clk);
          closed_expected[0] = 1;
          send(0, 0, "Closed", 0, 0, 0, tag + 1);
          model.clear();
        end
        resume_timed(start, taken, offset, words_held);
      join

      wait_idle();
      if (accepted_at[tag + 10] != last_edge || shown_at[tag + 10] != last_edge + latency)
        fail($sformatf("the drain's last beat was taken at edge %0d and shown at %0d, planned %0d and %0d",
                       accepted_at[tag + 10], shown_at[tag + 10], last_edge, last_edge + latency));
      if (accepted_at[tag + 5] != clear_taken + 1)
        fail($sformatf("a beat offered for the edge after the CLEAR at edge %0d was taken at edge %0d",
                       clear_taken, accepted_at[tag + 5]));
      expect_fields(tag + 10, KNOWN, NS_NONE, 0, "URI that ended the drain");
      expect_fields(tag + 1, NEW, NS_NONE, 0, "first string after a timed clear");
      if (result_of(tag + 1)[9:0] != 1) fail("the first string after a timed clear is not identifier 1");
      expect_register(REG_STATUS, 0, "STATUS after a timed clear");
    endtask

    // Nothing in flight: the core takes CLEAR at edge c and the wait begins at edge c + 514.
    // Ring slots come every 4.32 clk cycles, so a RESUME taken at a given distance from the
    // CLEAR is not always possible: an early one is taken as close before the wait as the
    // slots allow.
    task idle_clear(int offset, int tag);
      /* verilator no_inline_task */
      realtime clear_start, resume_start;
      longint clear_taken, resume_taken;
      int planned = offset;
      bit found = 0;

      set_traffic(100, 100, 100);
      wait_idle();
      measure_clocks();
      for (; planned >= offset - 8 && !found; planned -= (offset < 0) ? 1 : 100) begin
        clear_start = write_slot($realtime + 40 * clock_period);
        for (int i = 0; i < 100 && !found; i++) begin
          clear_taken = write_taken_edge(clear_start);
          resume_start = ring_fall_after(clear_start + (SWEEP_CYCLES + planned - 8) * clock_period);
          for (int j = 0; j < 8 && !found; j++) begin
            resume_taken = write_taken_edge(resume_start);
            if (clear_taken >= 0 && resume_taken == clear_taken + SWEEP_CYCLES + 2 + planned) found = 1;
            else resume_start += ring_period;
          end
          if (!found) clear_start += ring_period;
        end
      end
      if (!found) begin
        fail("no ring slots give a RESUME at the planned edge of an idle clear");
        return;
      end
      planned = int'(resume_taken - clear_taken) - SWEEP_CYCLES - 2;
      $display("idle timed clear: CLEAR at edge %0d, RESUME at edge %0d, %0d from the wait", clear_taken,
               resume_taken, planned);

      ready_rise_edge = -1;
      fork
        write_at(clear_start, REG_CONTROL, 32'h1);
        begin
          while (cycle < clear_taken + 2) @(negedge vif.clk);
          ready_watch = 1;
          model.clear();
          for (int l = 0; l < LANES; l++) begin
            closed_expected[l] = 1;
            send(l, 0, "Closed", 0, 0, 0, tag + 1 + l);
          end
        end
      join
      resume_timed(resume_start, resume_taken, planned, 0);

      wait_idle();
      expect_fields(tag + 1, NEW, NS_NONE, 0, "first string after an idle timed clear");
      if (result_of(tag + 1)[9:0] != 1) fail("the first string after an idle timed clear is not identifier 1");
      expect_register(REG_STATUS, 0, "STATUS after an idle timed clear");
    endtask

    task test_clear();
      /* verilator no_inline_task */
      byte_queue_t names [$];
      byte_queue_t uri;
      beat_t uri_beats [$];
      bit [31:0] seen;
      int tag = 3000;

      set_traffic(100, 100, 100);
      send(0, 0, "Envelope");
      send(1, 0, "Header");
      send(2, 0, "Body");
      send(0, 1, "Id");
      wait_idle();

      // only lane 0 busy, its names resolved through a binding up to the clear
      send(0, 2, "q", 1, 0);
      send(0, 3, "urn:clear:lane0");
      for (int i = 0; i < 600; i++) send(0, 1, (i % 2) ? "q:Item" : "q:Part");
      cycles(20);
      reg_write(REG_CONTROL, 32'h1);
      poll_register(REG_STATUS, 32'h7, '1, 40, seen);
      finish_open_strings();
      poll_register(REG_STATUS, 32'h7, 32'h4, 80, seen);
      model.clear();
      withdraw_lanes();
      for (int l = 0; l < LANES; l++) closed_expected[l] = 0;
      reg_write(REG_CONTROL, 32'h2);
      send(0, 1, "q:Item", 0, 0, 0, tag + 40);
      wait_idle();
      expect_fields(tag + 40, NEW, NS_UNBOUND, 0, "prefixed name after a clear");

      // new strings pending, the export held, lane 1 inside a declaration, lane 2 inside a URI
      fresh_strings("PendingName", 24, 120, names);
      export_block = 1;
      valid_percent[0] = 30;
      foreach (names[i]) send_bytes(0, 0, names[i]);
      send(1, 0, "Security", 1, 0);
      send(1, 2, "wsse", 1, 0);
      uri = padded("urn:clear:in:the:middle:", 120);
      uri_beats = string_beats(3, uri, 1, 0, 0, 0, source, 1);
      send(2, 0, "Timestamp", 1, 0);
      send_queue[2].push_back(uri_beats.pop_front());
      cycles(30);
      while (send_queue[1].size() > 0 || send_queue[2].size() > 0 || presenting[1] || presenting[2])
        @(negedge vif.clk);
      reg_write(REG_CONTROL, 32'h1);
      poll_register(REG_STATUS, 32'h2, 32'h2, 40, seen);
      if (!lane_open(1) || !lane_open(2)) fail("lanes 1 and 2 should be open");
      // a RESUME this early is ignored
      reg_write(REG_CONTROL, 32'h2);

      set_traffic(100, 100, 100);
      export_block = 1;
      send(1, 3, WSSE_URI, 0, 0, 0, tag);
      foreach (uri_beats[i]) send_queue[2].push_back(uri_beats[i]);
      send_queue[2][$].tag = tag + 1;
      finish_open_strings();
      poll_register(REG_STATUS, 32'h7, 32'h4, 60, seen);
      if (!seen[0]) fail("STATUS never showed the sweep");
      expect_register(REG_NEXT_ID, 1, "NEXT_ID after the sweep");
      cycles(300);
      expect_register(REG_STATUS, 32'h4, "STATUS waiting after an early RESUME");

      // old exports leave, then RESUME opens the block
      model.clear();
      export_block = 0;
      while (model.exports.size() > 0) @(negedge vif.clk);
      expect_register(REG_STATUS, 32'h4, "STATUS waiting after the export drained");
      withdraw_lanes();
      for (int l = 0; l < LANES; l++) begin
        send(l, 0, (l == 0) ? "Header" : element_names[l + 20], 0, 0, 0, tag + 10 + l);
        closed_expected[l] = 0;
      end
      reg_write(REG_CONTROL, 32'h2);
      wait_idle();
      for (int l = 0; l < LANES; l++) begin
        bit [27:0] r = result_of(tag + 10 + l);
        if (r[23:22] != NEW || r[9:0] != l + 1) fail($sformatf("first string after the clear: %s", describe(r)));
      end
      expect_fields(tag, NEW, NS_NONE, 0, "URI finished during the drain");
      expect_register(REG_STATUS, 0, "STATUS after RESUME");

      // second clear: random traffic, results slow on the last lane, CLEAR again while waiting
      for (int l = 0; l < LANES; l++) documents[l] = new(source, l, 0);
      set_traffic(90, 90, 70);
      random_traffic(500, 0);
      result_percent[LANES - 1] = 10;
      export_percent = 20;
      cycles(20);
      reg_write(REG_CONTROL, 32'h1);
      poll_register(REG_STATUS, 32'h7, '1, 40, seen);
      finish_open_strings();
      for (int l = 0; l < LANES; l++) documents[l].restart();
      poll_register(REG_STATUS, 32'h7, 32'h4, 80, seen);
      reg_write(REG_CONTROL, 32'h1);
      model.clear();
      export_percent = 100;
      result_percent[LANES - 1] = 100;
      while (model.exports.size() > 0 || !results_done()) @(negedge vif.clk);
      withdraw_lanes();
      for (int l = 0; l < LANES; l++) begin
        send(l, 0, "Envelope", 0, 0, 0, tag + 20 + l);
        closed_expected[l] = 0;
      end
      reg_write(REG_CONTROL, 32'h2);
      wait_idle();
      for (int l = 0; l < LANES; l++)
        if (result_of(tag + 20 + l)[9:0] != 1) fail("Envelope is not identifier 1 after the clear");
      cycles(200);
      expect_register(REG_STATUS, 0, "STATUS after a CLEAR written while waiting");

      // third clear while idle
      reg_write(REG_CONTROL, 32'h1);
      poll_register(REG_STATUS, 32'h7, 32'h4, 80, seen);
      model.clear();
      reg_write(REG_CONTROL, 32'h2);
      expect_register(REG_STATUS, 0, "STATUS after an idle clear");
      send(2, 0, "Envelope", 0, 0, 0, tag + 30);
      wait_idle();
      expect_fields(tag + 30, NEW, NS_NONE, 0, "string after an idle clear");

      // RESUME one edge before the wait and at its first edge, after a drain that ends on
      // lane 0 and after an idle one
      drained_clear(-1, 0, 3100);
      drained_clear(0, 1, 3200);
      idle_clear(-1, 3300);
      idle_clear(0, 3400);

      set_traffic(90, 90, 90);
      random_traffic(400, 0);
      drain_traffic();
      check_counters("clear");
    endtask

    // Deep binding stacks

    // Prefix of one stack entry: short, of 14 to 17 ASCII bytes, or of 16 to 28 bytes with UTF-8
    function byte_queue_t entry_prefix(int lane, int entry);
      /* verilator no_inline_task */
      byte_queue_t text = to_bytes($sformatf("e%0d", entry));
      byte_queue_t tail;
      case (entry % 3)
        0: ;
        1: text = padded($sformatf("prefix%0dn%0d", entry, lane), 14 + entry % 4);
        default: begin
          tail = utf8_text(source, 14 + (entry + lane) % 12);
          foreach (tail[i]) text.push_back(tail[i]);
        end
      endcase
      return text;
    endfunction

    function void look_up_entries(int lane, byte_queue_t prefixes [$]);
      /* verilator no_inline_task */
      foreach (prefixes[e]) begin
        byte_queue_t name = prefixes[e];
        name.push_back(8'h3A);
        name.push_back(8'h61 + 8'(e % 26));
        name.push_back(8'h74);
        send_bytes(lane, 1, name);
      end
      send(lane, 1, ":at");
    endfunction

    // Scopes of declarations up to 32 entries (33 in round 2, whose last push is lost),
    // a lookup of every entry after each scope, then the unwind with a lookup of every
    // entry at each depth. The binding kind of an entry rotates with the round.
    function void stack_document(int lane, int round);
      /* verilator no_inline_task */
      int depths [$];
      int counts [$];
      byte_queue_t prefixes [$];
      int depth = 0;
      int entry = 0;
      case (round)
        0: begin
          depths = '{1, 2, 3, 4, 5, 6, 7, 8};
          counts = '{4, 4, 4, 4, 4, 4, 4, 4};
        end
        1: begin
          depths = '{2, 4, 5, 7, 9, 12, 14, 15};
          counts = '{3, 5, 4, 4, 4, 4, 4, 4};
        end
        default: begin
          depths = '{1, 3, 6};
          counts = '{12, 10, 11};
        end
      endcase
      foreach (depths[s]) begin
        while (depth < depths[s] - 1) begin
          send(lane, 0, "Wrap", 1, 0);
          depth++;
        end
        for (int k = 0; k < counts[s]; k++) begin
          byte_queue_t uri;
          bit default_namespace = ((entry + round + lane) % 7 == 3);
          case ((entry + round) % 3)
            0: uri = to_bytes($sformatf("urn:stack:%0d:%0d:%0d", lane, round, entry));
            1: uri.delete();
            default: uri = padded($sformatf("urn:stack:long:%0d:", entry), 129 + entry % 9);
          endcase
          if (!default_namespace) begin
            byte_queue_t prefix = entry_prefix(lane, entry);
            send_bytes(lane, 2, prefix, k == 0, 0);
            prefixes.push_back(prefix);
          end
          send_bytes(lane, 3, uri, k == 0 && default_namespace, 0);
          entry++;
        end
        depth++;
        send(lane, 0, "Scope");
        look_up_entries(lane, prefixes);
      end
      while (depth > 0) begin
        send(lane, 0, "Wrap", 0, 1);
        depth--;
        look_up_entries(lane, prefixes);
      end
    endfunction

    // Declarations and prefixed names with prefixes of 1 to 31 bytes, UTF-8 in both parts
    function void split_document(int lane);
      /* verilator no_inline_task */
      for (int n = 0; n < 31; n++) begin
        int length = 1 + (n + 7 * lane) % 31;
        byte_queue_t prefix = utf8_text(source, length);
        byte_queue_t local_name = utf8_text(source, source.range(0, 31 - length));
        byte_queue_t name = prefix;
        byte_queue_t other;
        name.push_back(8'h3A);
        foreach (local_name[i]) name.push_back(local_name[i]);
        other = prefix;
        other.push_back(8'h3A);
        if (length <= 29) begin
          other.push_back(8'hC3);
          other.push_back(8'hA9);
        end
        append(send_queue[lane], string_beats(2, prefix, 1, 0, 0, 0, source, 1));
        send_bytes(lane, 3, to_bytes($sformatf("urn:split:%0d:%0d", lane, n)));
        append(send_queue[lane], string_beats(0, name, 0, 0, 0, 0, source, 1));
        append(send_queue[lane], string_beats(1, other, 0, 0, 0, 0, source, 1));
        append(send_queue[lane], string_beats(0, name, 0, 1, 0, 0, source, 1));
      end
    endfunction

    task test_stacks();
      /* verilator no_inline_task */
      set_traffic(100, 100, 100);
      for (int round = 0; round < 3; round++) begin
        for (int l = 0; l < LANES; l++) stack_document(l, round);
        wait_idle();
      end
      for (int l = 0; l < LANES; l++) split_document(l);
      wait_idle();
      check_counters("stacks");
    endtask

    // Limits

    task test_limits();
      /* verilator no_inline_task */
      byte_queue_t a, b, c, d;
      byte_queue_t names [$];
      bit [31:0] seen;
      int tag = 4000;
      int set;

      set_traffic(100, 100, 100);

      // full set, one string at a time
      set = 7;
      a = string_in_set("SetA", set);
      send_bytes(0, 0, a, 0, 0, 0, tag);
      wait_idle();
      b = string_in_set("SetB", set);
      send_bytes(1, 1, b, 0, 0, 0, tag + 1);
      wait_idle();
      c = string_in_set("SetC", set);
      send_bytes(2, 0, c, 0, 0, 0, tag + 2);
      wait_idle();
      send_bytes(LANES - 1, 0, c, 0, 0, 0, tag + 3);
      send_bytes(LANES - 1, 1, a, 0, 0, 0, tag + 4);
      wait_idle();
      expect_fields(tag, NEW, NS_NONE, 0, "first of a set");
      expect_fields(tag + 1, NEW, NS_NONE, 0, "second of a set");
      expect_fields(tag + 2, NOT_INTERNED, NS_NONE, 0, "third of a set");
      expect_fields(tag + 3, NOT_INTERNED, NS_NONE, 0, "third of a set again");
      expect_fields(tag + 4, KNOWN, NS_NONE, 0, "first of a full set");

      // three of a set in one group, and in consecutive groups
      for (int variant = 0; variant < 3; variant++) begin
        set = 100 + 50 * variant;
        a = string_in_set("GroupA", set);
        b = string_in_set("GroupB", set);
        c = string_in_set("GroupC", set);
        send_bytes(0, 0, a, 0, 0, 0, tag + 10 + 10*variant);
        send_bytes(variant == 2 ? 0 : 1, 0, b, 0, 0, variant, tag + 11 + 10*variant);
        send_bytes(variant == 2 ? 0 : 2, 0, c, 0, 0, variant, tag + 12 + 10*variant);
        send_bytes(variant == 2 ? 1 : LANES - 1, 0, a, 0, 0, variant * 2, tag + 13 + 10*variant);
        wait_idle();
        expect_fields(tag + 12 + 10*variant, NOT_INTERNED, NS_NONE, 0, "third of a set in nearby groups");
      end

      // URIs of four and five beats
      a = padded("urn:four:beats:", 128);
      b = padded("urn:five:beats:", 129);
      c = padded("urn:five:full:", 160);
      send(0, 2, "four", 1, 0);
      send_bytes(0, 3, a, 0, 0, 0, tag + 40);
      send(0, 2, "five", 0, 0);
      send_bytes(0, 3, b, 0, 0, 0, tag + 41);
      send(0, 3, "", 0, 0);
      send_bytes(0, 3, c, 0, 0, 0, tag + 42);
      send(0, 0, "four:Limit", 0, 0, 0, tag + 43);
      send(0, 1, "five:size", 0, 0, 0, tag + 44);
      send(0, 0, "Limit", 0, 0, 0, tag + 45);
      send(0, 0, "four:Limit", 0, 1);
      send_bytes(0, 3, a, 0, 0, 0, tag + 46);
      wait_idle();
      expect_fields(tag + 40, NEW, NS_NONE, 0, "URI of 128 bytes");
      expect_fields(tag + 41, TOO_LONG, NS_NONE, 0, "URI of 129 bytes");
      expect_fields(tag + 42, TOO_LONG, NS_NONE, 0, "URI of 160 bytes");
      expect_fields(tag + 43, NEW, NS_BOUND, result_of(tag + 40)[9:0], "element bound to a 128-byte URI");
      expect_fields(tag + 44, NEW, NS_UNRESOLVED, 0, "attribute bound to a too long URI");
      expect_fields(tag + 45, KNOWN, NS_UNRESOLVED, 0, "default namespace bound to a too long URI");

      // empty last beats after full beats: hashed as sent, and a fifth beat is too long
      a = padded("urn:one:full:beat:", 32);
      b = padded("urn:two:full:beats:", 64);
      c = padded("urn:four:full:beats:", 128);
      send_bytes(0, 3, a, 1, 0, 0, tag + 80);
      send_empty_ended(0, a, tag + 81);
      send_empty_ended(0, b, tag + 82);
      send_bytes(0, 3, b, 0, 0, 0, tag + 83);
      send_empty_ended(0, c, tag + 84);
      send(0, 0, "Limit", 0, 1, 0, tag + 85);
      wait_idle();
      expect_fields(tag + 80, NEW, NS_NONE, 0, "URI of one full beat");
      expect_fields(tag + 81, NEW, NS_NONE, 0, "the same URI with an empty last beat");
      expect_fields(tag + 82, NEW, NS_NONE, 0, "URI of two full beats and an empty one");
      expect_fields(tag + 83, NEW, NS_NONE, 0, "the same URI in two beats");
      expect_fields(tag + 84, TOO_LONG, NS_NONE, 0, "URI of four full beats and an empty fifth");
      expect_fields(tag + 85, KNOWN, NS_UNRESOLVED, 0, "default namespace bound to the fifth-beat URI");

      // 33 declarations in one scope on lane 2
      for (int i = 0; i < 33; i++) begin
        send(2, 2, $sformatf("p%0d", i), i == 0, 0);
        send(2, 3, $sformatf("urn:limit:%0d", i));
      end
      send(2, 0, "p0:Deep", 0, 0, 0, tag + 50);
      send(2, 1, "p31:size", 0, 0, 0, tag + 51);
      send(2, 0, "Inner", 1, 1, 0, tag + 52);
      wait_idle();
      expect_register(REG_STATUS, 32'h40, "STATUS with lane 2 in overflow");
      send(2, 0, "p0:Deep", 0, 1);
      send(2, 0, "Outer", 1, 0);
      send(2, 1, "xml:lang", 0, 0, 0, tag + 53);
      send(2, 0, "Outer", 0, 1);
      wait_idle();
      expect_fields(tag + 50, NEW, NS_UNRESOLVED, 0, "element in overflow");
      expect_fields(tag + 51, KNOWN, NS_UNRESOLVED, 0, "attribute in overflow");
      expect_fields(tag + 52, NEW, NS_UNRESOLVED, 0, "nested element in overflow");
      expect_fields(tag + 53, NEW, NS_BOUND, 0, "after the overflow scope closed");
      expect_register(REG_STATUS, 32'h00, "STATUS after the overflow ended");

      // depth above 63 on lane 1, with a declaration inside
      send(1, 3, "urn:depth", 0, 0);
      for (int i = 1; i <= 64; i++) send(1, 0, "Nest", 1, 0, 0, (i >= 63) ? tag + 60 + i - 63 : 0);
      send(1, 1, "Level", 0, 0, 0, tag + 62);
      send(1, 2, "deep", 0, 0);
      send(1, 3, "urn:deeper", 0, 0);
      wait_idle();
      expect_register(REG_STATUS, 32'h20, "STATUS with lane 1 beyond depth 63");
      send(1, 0, "Nest", 0, 1);
      send(1, 1, "Level", 0, 0, 0, tag + 63);
      for (int i = 1; i <= 63; i++) send(1, 0, "Nest", 0, 1);
      send(1, 0, "Nest", 1, 1, 0, tag + 64);
      wait_idle();
      expect_fields(tag + 60, KNOWN, NS_BOUND, -1, "element at depth 63");
      expect_fields(tag + 61, KNOWN, NS_UNRESOLVED, 0, "element at depth 64");
      expect_fields(tag + 62, NEW, NS_UNRESOLVED, 0, "attribute at depth 64");
      expect_fields(tag + 63, KNOWN, NS_NONE, 0, "attribute after depth 64 closed");
      expect_fields(tag + 64, KNOWN, NS_BOUND, -1, "element bound at depth 1 again");
      expect_register(REG_STATUS, 32'h00, "STATUS after depth 64 closed");
      check_counters("limits");

      // deep stacks and long prefixes from empty stacks
      core_reset(200.0);
      wait_open();
      test_stacks();

      // full table from a cold start
      core_reset(200.0);
      wait_open();
      fresh_strings("t", 8, TABLE_IDS - 1, names);
      if (names.size() != TABLE_IDS - 1) fail($sformatf("found only %0d strings for the table", names.size()));
      export_percent = 90;
      foreach (names[i]) send_bytes(i % LANES, (i / LANES) % 2, names[i]);
      wait_idle(40000);
      expect_register(REG_NEXT_ID, TABLE_IDS, "NEXT_ID with the table full");
      expect_register(REG_STATUS, 32'h08, "STATUS with the table full");
      d = string_in_set("Spare", 3);
      send_bytes(0, 0, d, 0, 0, 0, tag + 70);
      send_bytes(1, 0, names[5], 0, 0, 0, tag + 71);
      send(2, 2, "full", 1, 0);
      send(2, 3, "urn:table:full", 0, 0, 0, tag + 72);
      send(2, 0, "full:Item", 0, 0, 0, tag + 73);
      send(2, 0, "full:Item", 0, 1);
      wait_idle();
      expect_fields(tag + 70, NOT_INTERNED, NS_NONE, 0, "string with the table full");
      expect_fields(tag + 71, KNOWN, NS_NONE, 0, "known string with the table full");
      expect_fields(tag + 72, NOT_INTERNED, NS_NONE, 0, "URI with the table full");
      expect_fields(tag + 73, NOT_INTERNED, NS_UNRESOLVED, 0, "element bound to a URI that was not interned");
      check_counters("full table");
    endtask

    // Register ring

    task test_ring();
      /* verilator no_inline_task */
      bit [31:0] stall;
      bit [7:0] response;
      bit [31:0] data;
      bit [7:0] bytes [6];
      bit [7:0] outputs [6];
      longint first;

      set_traffic(100, 100, 100);
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_STATUS, 0, "STATUS idle");
      expect_register(REG_NEXT_ID, 1, "NEXT_ID after reset");
      expect_register(REG_CONTROL, 0, "CONTROL");
      expect_register(REG_STALL, 0, "STALL after reset");
      foreach (bytes[i]) bytes[i] = 0;
      for (int index = 5; index < 128; index += 9) begin
        if (index >= REG_STRINGS && index < REG_ERRORS + REG_LANES) continue;
        reg_write(index, 32'hA5A5_0000 + index);
        expect_register(index, 0, "unused register");
      end

      // counters of lanes beyond LANES, and read-only registers, ignore writes
      for (int l = LANES; l < REG_LANES; l++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int index = REG_STRINGS + 4*kind + l;
          reg_write(index, 32'h5A5A_0000 + index);
          expect_register(index, 0, "counter of a lane beyond LANES");
        end
      end
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_NEXT_ID, 32'hFFFF_FFFF);
      reg_write(REG_CONTROL, 32'hFFFF_FFFC);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      expect_register(REG_STATUS, 0, "STATUS after writes");
      expect_register(REG_NEXT_ID, 1, "NEXT_ID after a write");
      expect_register(REG_CONTROL, 0, "CONTROL after a write");

      // frames to other nodes pass unchanged and make no request
      for (int f = 0; f < 12; f++) begin
        bit [7:0] address;
        do address = 8'(source.next()); while (address == RING_NODE);
        if (f < 8) address = RING_NODE ^ (8'h1 << f);
        bytes = '{address, 8'h88, 8'h11, 8'h22, 8'h33, 8'h44};
        if (f >= 8) foreach (bytes[i]) if (i > 0) bytes[i] = 8'(source.next());
        foreign_frame(bytes, 6);
        ring_wait(f % 3 + 1);
      end
      ring_wait(RING_GAP);
      expect_register(REG_STRINGS, 0, "STRINGS[0] after foreign frames");

      // counters follow traffic, take writes and wrap
      send(0, 0, "Envelope");
      send(0, 0, "soap:Envelope");
      send_bytes(1, 3, padded("urn:ring:", 150));
      for (int i = 0; i < 6; i++) send(i % LANES, 0, element_names[i]);
      send(1, 1, "a:b");
      send(2, 2, "soap");
      send(LANES - 1, 0, "Body", 1, 1);
      wait_idle();
      check_counters("ring traffic");
      reg_write(REG_STRINGS + 1, 32'h1234_5678);
      reg_write(REG_INSERTS + 2, 32'hFFFF_FFFF);
      reg_write(REG_ERRORS + LANES - 1, 32'hFFFF_FFFE);
      reg_write(REG_STALL, 32'h0000_0100);
      model.strings[1] = 32'h1234_5678;
      model.inserts[2] = 32'hFFFF_FFFF;
      model.errors[LANES - 1] = 32'hFFFF_FFFE;
      check_counters("after counter writes");
      expect_register(REG_STALL, 32'h100, "STALL after a write");
      for (int i = 0; i < 6; i++) begin
        send(1, 0, element_names[i]);
        send(2, 0, $sformatf("Wrap%0d", i));
        send(LANES - 1, 0, $sformatf("u%0d:Err", i));
      end
      wait_idle();
      check_counters("after wrapping");

      // hits never hold the front
      reg_read(REG_STALL, stall);
      if (stall <= 32'h100) fail($sformatf("STALL %08x did not count the inserts", stall));
      for (int i = 0; i < 200; i++) send(i % LANES, 0, element_names[i % 6]);
      expect_register(REG_STALL, stall, "STALL during hits");
      wait_idle();
      expect_register(REG_STALL, stall, "STALL after hits");
      for (int i = 0; i < 8; i++) send(i % LANES, 0, $sformatf("Stall%0d", i));
      wait_idle();
      reg_read(REG_STALL, data);
      if (data <= stall) fail($sformatf("STALL %08x did not count the inserts", data));

      // a short frame makes no request
      bytes = '{RING_NODE, {1'b1, 7'(REG_STRINGS)}, 8'hEF, 8'hBE, 8'hAD, 8'hDE};
      own_frame(bytes[1], 32'hDEADBEEF, 3, response, data);
      ring_wait(RING_GAP);
      own_frame(bytes[1], 32'hDEADBEEF, 5, response, data);
      ring_wait(RING_GAP);
      expect_register(REG_STRINGS, model.strings[0], "STRINGS[0] after short frames");

      // frames back to back are taken
      own_frame({1'b1, 7'(REG_STRINGS + 2)}, 32'h0000_0AAA, 6, response, data);
      ring_wait(1);
      own_frame({1'b1, 7'(REG_INSERTS + 2)}, 32'h0000_0BBB, 6, response, data);
      ring_wait(1);
      own_frame({1'b1, 7'(REG_ERRORS + 2)}, 32'h0000_0CCC, 6, response, data);
      ring_wait(RING_GAP);
      model.strings[2] = 32'hAAA;
      model.inserts[2] = 32'hBBB;
      model.errors[2] = 32'hCCC;
      check_counters("after back-to-back writes");

      // the answer of a read cut by a ring reset never shows, not even after a write
      reg_write(REG_STRINGS + 2, 32'hC0FFEE42);
      model.strings[2] = 32'hC0FFEE42;
      reg_read(REG_ID, data);
      fork
        own_frame({1'b0, 7'(REG_STRINGS + 2)}, '0, 6, response, data);
        begin
          // from the edge after the sixth byte, when the core has read the register
          repeat (7) @(negedge vif.ring_clk);
          ring_reset(160.0);
        end
      join
      ring_wait(RING_GAP);
      own_frame({1'b1, 7'(REG_ID)}, '0, 6, response, data);
      ring_wait(RING_GAP);
      own_frame({1'b0, 7'(REG_ID)}, '0, 6, response, data);
      if (response[3] !== 1'b1 || data === 32'hC0FFEE42)
        fail($sformatf("after a ring reset and a write the response is %02x with data %08x", response, data));
      ring_wait(RING_GAP);
      expect_register(REG_STRINGS + 2, 32'hC0FFEE42, "STRINGS[2] after a ring reset");

      // the core in reset answers not ready and drops the request
      reg_read(REG_ID, data);
      fork
        begin
          @(negedge vif.clk);
          set_core_reset(0);
          #1200.0;
          set_core_reset(1);
        end
        begin
          ring_wait(8);
          own_frame({1'b1, 7'(REG_STALL)}, 32'h77, 6, response, data);
          if (!response[2]) fail($sformatf("response %02x while the core is in reset", response));
          ring_wait(RING_GAP);
        end
      join
      wait_open();
      ring_wait(RING_GAP);
      own_frame({1'b0, 7'(REG_ID)}, 0, 6, response, data);
      if (response[3:0] !== 4'b0001 || data !== ID_VALUE)
        fail($sformatf("after a dropped request the response is %02x with data %08x", response, data));
      ring_wait(RING_GAP);
      expect_register(REG_STALL, 0, "STALL after a request dropped in reset");
      check_counters("after the core reset");
    endtask

    // Resets in traffic

    task ring_reset(real length_ns);
      /* verilator no_inline_task */
      @(negedge vif.ring_clk);
      #3.1;
      set_ring_reset(0);
      ring_known = 0;
      ring_data_known = 0;
      #(length_ns);
      set_ring_reset(1);
    endtask

    task reset_in_traffic(real core_ns, real ring_ns, int traffic);
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] data;
      for (int l = 0; l < LANES; l++) documents[l] = new(source, l, 0);
      set_traffic(85, 85, 85);
      random_traffic(traffic, 1);
      if (core_ns > 0) begin
        fork
          core_reset(core_ns);
          if (ring_ns > 0) ring_reset(ring_ns);
        join
        withdraw_lanes();
        set_traffic(100, 100, 100);
        // a beat waits on every lane for the block to open
        for (int l = 0; l < LANES; l++) begin
          send(l, l % 2, element_names[l], 0, 0, 0, 5000 + l);
          documents[l].restart();
        end
        if (ring_ns > 0) begin
          own_frame({1'b0, 7'(REG_ID)}, 0, 6, response, data);
          ring_wait(RING_GAP);
        end
        wait_open();
        wait_idle();
        for (int l = 0; l < LANES; l++) expect_fields(5000 + l, NEW, NS_NONE, 0, "first beat after a core reset");
        if (result_of(5000)[9:0] != 1) fail("the first string after a core reset is not identifier 1");
      end else begin
        // the ring alone: the core goes on undisturbed
        fork
          random_traffic(400, 1);
          begin
            ring_reset(ring_ns);
            own_frame({1'b0, 7'(REG_ID)}, 0, 6, response, data);
            ring_wait(RING_GAP);
          end
        join
      end
      expect_register(REG_ID, ID_VALUE, "ID after a reset");
      set_traffic(90, 90, 90);
      random_traffic(300, 0);
      drain_traffic();
      check_counters("after a reset");
    endtask

    task test_resets();
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] data;
      // each reset alone in traffic
      reset_in_traffic(400.0, 0, 800);
      for (int l = 0; l < LANES; l++) documents[l] = new(source, l, 0);
      set_traffic(85, 85, 85);
      fork
        random_traffic(600, 1);
        begin
          ring_wait(20);
          fork
            own_frame({1'b0, 7'(REG_STATUS)}, 0, 6, response, data);
            begin
              ring_wait(3);
              ring_reset(400.0);
            end
          join
          ring_wait(2);
          own_frame({1'b0, 7'(REG_ID)}, 0, 6, response, data);
          ring_wait(RING_GAP);
        end
      join
      drain_traffic();
      check_counters("after a ring reset in a frame");

      // minimum lengths: core alone, ring alone, both
      reset_in_traffic(160.0, 0, 300);
      reset_in_traffic(0, 160.0, 300);
      reset_in_traffic(160.0, 160.0, 300);
    endtask

    // Resets from random states and over a register access

    task test_reset_sweep();
      /* verilator no_inline_task */
      bit [7:0] response;
      bit [31:0] data;
      for (int round = 0; round < 3; round++)
        reset_in_traffic(160.0 + 40.0 * round, (round == 2) ? 200.0 : 0, source.range(200, 1200));

      set_traffic(100, 100, 100);
      for (int offset = 0; offset < 28; offset++) begin
        bit write = (offset % 2 == 0);
        fork
          own_frame(write ? {1'b1, 7'(REG_STRINGS)} : {1'b0, 7'(REG_ID)}, 32'h100 + offset, 6, response, data);
          begin
            repeat (6) @(negedge vif.ring_clk);
            #(20.0 + offset * period_ns);
            set_core_reset(0);
            #160.0;
            set_core_reset(1);
          end
        join
        ring_wait(RING_GAP);
        reg_read(REG_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %08x after a reset at offset %0d", data, offset));
        reg_read(REG_STRINGS, data);
        if (data !== 0 && data !== 32'h100 + offset)
          fail($sformatf("STRINGS[0] reads %08x after a write cut by a reset at offset %0d", data, offset));
      end
      wait_open();
      for (int l = 0; l < LANES; l++) documents[l] = new(source, l, 0);
      set_traffic(90, 90, 90);
      random_traffic(400, 0);
      drain_traffic();
      check_counters("after the reset sweep");
    endtask

    // Run

    function new(virtual nru_bench_if vif);
      this.vif = vif;
    endfunction

    task watchdog(realtime limit_ns);
      /* verilator no_inline_task */
      #(limit_ns);
      fail("watchdog: the run did not finish");
      $finish;
    endtask

    task run();
      /* verilator no_inline_task */
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      source = new(seed);
      model = new(LANES);
      for (int l = 0; l < LANES; l++) begin
        valid_percent[l] = 100;
        result_percent[l] = 100;
        result_block[l] = 0;
        presenting[l] = 0;
        gap_left[l] = 0;
        closed_expected[l] = 0;
        after_prefix[l] = 0;
        no_stall[l] = 0;
        held_result[l] = 0;
        assembly_beats[l] = 0;
        assembly_start[l] = 0;
        assembly_stop[l] = 0;
        next_result_ready[l] = 1;
      end
      if (fingerprint_selftest() != 0) fail("the model's fingerprint does not match the specification's vectors");
      fork
        core_loop();
        ring_loop();
        watch_core_reset();
        watch_ring_reset();
        watchdog(20.0e6);
      join_none

      #200.0;
      xcheck_on = 1;
      #220.0;
      set_ring_reset(1);
      #37.0;
      set_core_reset(1);
      wait_open();
      ring_wait(4);

      case (test_name)
        "workload":    test_workload();
        "random":      test_random();
        "directed":    test_directed();
        "clear":       test_clear();
        "limits":      test_limits();
        "ring":        test_ring();
        "resets":      test_resets();
        "reset_sweep": test_reset_sweep();
        default:       fail({"unknown test ", test_name});
      endcase

      wait_idle();
      $display("%0d strings, %0d results, %0d export words, %0d cycles", strings_accepted,
               results_taken, export_words, cycle);
      $display("FIGURE cycles %0d", cycle);
      $display("reset release to name_ready: %0d clk edges, %0d releases timed", ready_edges_seen,
               releases_timed);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

  endclass

endpackage
