//==============================================================================
// vse_bench_tests_pkg.sv
// Stream agents, ring host and runs of the cluster testbench
//==============================================================================

`timescale 1ns / 1ps

package vse_bench_tests_pkg;

  import vse_bench_pkg::*;

  //---- Constants ----

  localparam int     MARK_BATCH    = 1;
  localparam int     MARK_END      = 2;
  localparam int     MARK_OPEN     = 3;
  localparam int     MARK_SET      = 8;
  localparam int     MARKS         = 256;
  localparam longint WAIT_LIMIT    = 60000;
  localparam int     RING_TIMEOUT  = 400;
  localparam int     RING_SETTLE   = 20;

  // Cycles from the last beat of a set to the first beat taken behind the
  // next set's held descriptor, when the pair that returns has no pass
  // left. The interface leaves this time open, so the value is the RTL's:
  // the set's ready delay, the commit of its first pass, the lane's return
  // pulse and the fill credit.
  localparam int     HELD_REOPEN   = 19;

  localparam int     KIND_READ     = 0;
  localparam int     KIND_WRITE    = 1;
  localparam int     KIND_REPLY    = 2;
  localparam int     KIND_ERROR    = 3;

  localparam int     NODES         = 5;
  localparam int     CLUSTER_ID    = 'h5A01;
  localparam int     LANE_ID       = 'h5A10;
  localparam int     CLUSTER_REGS  = 5;
  localparam int     LANE_REGS     = 8;
  localparam int     REG_SETS_C    = 'h02;
  localparam int     REG_SCRATCH_C = 'h03;
  localparam int     REG_INSERTS_C = 'h04;
  localparam int     REG_PASSES    = 'h01;
  localparam int     REG_FINISHED  = 'h02;
  localparam int     REG_DROPPED   = 'h03;
  localparam int     REG_SCRATCH   = 'h04;
  localparam int     REG_SCRATCH2  = 'h05;

  //---- Bench ----

  class bench;

    virtual vse_bench_in_if  vif;
    virtual vse_bench_out_if vof;

    function new(virtual vse_bench_in_if pins_in, virtual vse_bench_out_if pins_out);
      vif = pins_in;
      vof = pins_out;
    endfunction

    //---- Run settings ----

    string   test_name;
    int      seed;
    real     period_ns;
    real     ring_offset_ns;
    longint  watchdog_limit;
    bit      judge_core;
    bit      judge_ring;
    bit      failed;
    bit      verbose;
    prng     data_rng;
    prng     gap_rng;
    prng     ready_rng;

    function void fail(string reason);
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL %s (cycle %0d, %.1f ns)", reason, vif.cycle, $realtime);
      end
      $finish;
    endfunction

    function string describe(logic [63:0] word);
      return $sformatf("score %0d id %06h query %0d valid %0d rank %0d reserved %02h",
                       $signed(word[23:0]), word[47:24], word[51:48], word[52], word[56:53], word[63:57]);
    endfunction

    //---- Clocks ----

    task watchdog();
      forever begin
        @(posedge vif.clk);
        if (vif.cycle > watchdog_limit)
          fail($sformatf("watchdog after %0d cycles in test %s", vif.cycle, test_name));
      end
    endtask


    //---- Fill source ----

    fill_beat_t fill_queue [$];
    int         fill_gap_percent;
    int         fill_gap_max;
    int         fill_wait;
    longint     mark_cycle [MARKS];
    realtime    mark_time  [MARKS];
    bit         eos_taken;

    task fill_source();
      bit taken;
      forever begin
        @(posedge vif.clk);
        if (judge_core) begin
          if (vif.rst_n !== 1'b1) begin
            if (vof.fill_tready !== 1'b0)
              fail("fill_tready high at a clk edge while rst_n is low");
          end else begin
            if ($isunknown(vof.fill_tready))
              fail("fill_tready unknown after reset");
            if (eos_taken && vof.fill_tready)
              fail("fill_tready high after the end-of-scan mark, before the results were sent");
          end
        end

        taken = vif.fill_tvalid && (vof.fill_tready === 1'b1) && (vif.rst_n === 1'b1);
        if (accept_close != 0)
          judge_acceptance(taken);
        if (held_last != 0)
          judge_held(taken);
        if (taken) begin
          if (fill_queue.size() == 0)
            fail("fill beat taken with nothing offered");
          if (fill_queue[0].user && fill_queue[0].data[255])
            eos_taken = 1'b1;
          if (fill_queue[0].mark != 0) begin
            mark_cycle[fill_queue[0].mark] = vif.cycle;
            mark_time[fill_queue[0].mark]  = $realtime;
            if (verbose)
              $display("fill mark %0d taken at cycle %0d", fill_queue[0].mark, vif.cycle);
          end
          void'(fill_queue.pop_front());
        end

        if (!vif.fill_tvalid || taken) begin
          if (vif.rst_n === 1'b1 && fill_queue.size() > 0 && fill_wait == 0) begin
            vif.fill_tdata  <= fill_queue[0].data;
            vif.fill_tlast  <= fill_queue[0].last;
            vif.fill_tdest  <= fill_queue[0].dest;
            vif.fill_tuser  <= fill_queue[0].user;
            vif.fill_tvalid <= 1'b1;
            fill_wait    = gap_rng.chance(fill_gap_percent) ? gap_rng.range(1, fill_gap_max) : 0;
          end else begin
            vif.fill_tvalid <= 1'b0;
            if (fill_wait > 0)
              fill_wait--;
          end
        end
      end
    endtask

    //---- Query source ----

    query_beat_t query_queue [$];
    int          query_gap_percent;
    int          query_gap_max;
    int          query_wait;
    bit          query_corrupt;
    bit          batch_closed;

    task query_source();
      bit taken;
      forever begin
        @(posedge vif.clk);
        if (judge_core) begin
          if (vif.rst_n !== 1'b1) begin
            if (vof.query_tready !== 1'b0)
              fail("query_tready high at a clk edge while rst_n is low");
          end else begin
            if ($isunknown(vof.query_tready))
              fail("query_tready unknown after reset");
            if (batch_closed && vof.query_tready)
              fail("query_tready high after the batch ended, before the results were sent");
          end
        end

        taken = vif.query_tvalid && (vof.query_tready === 1'b1) && (vif.rst_n === 1'b1);
        if (taken) begin
          if (query_queue.size() == 0)
            fail("query beat taken with nothing offered");
          if (query_queue[0].mark != 0) begin
            mark_cycle[query_queue[0].mark] = vif.cycle;
            mark_time[query_queue[0].mark]  = $realtime;
            if (verbose)
              $display("query mark %0d taken at cycle %0d", query_queue[0].mark, vif.cycle);
          end
          if (query_queue[0].mark == MARK_BATCH)
            batch_closed = 1'b1;
          void'(query_queue.pop_front());
        end

        if (!vif.query_tvalid || taken) begin
          if (vif.rst_n === 1'b1 && query_queue.size() > 0 && query_wait == 0) begin
            vif.query_tdata  <= query_queue[0].data;
            vif.query_tlast  <= query_queue[0].last;
            vif.query_tuser  <= query_queue[0].user;
            vif.query_tvalid <= 1'b1;
            query_wait    = gap_rng.chance(query_gap_percent) ? gap_rng.range(1, query_gap_max) : 0;
          end else begin
            vif.query_tvalid <= 1'b0;
            if (query_wait > 0)
              query_wait--;
          end
        end
      end
    endtask

    //---- Fill acceptance ----
    // The window runs from the offer of the beat marked MARK_OPEN until the
    // beat marked accept_close is taken. A test places it over the first two
    // sets of a search, for which every lane has a free memory pair, and the
    // source offers a beat in every cycle, so the port must take one in every
    // cycle.

    int      accept_close;
    bit      accept_open;
    longint  accept_cycles;
    longint  accept_beats;
    longint  accept_stalls;
    longint  accept_first_stall;

    function void open_acceptance(int position, int close_mark);
      fill_queue[position].mark = 8'(MARK_OPEN);
      accept_close       = close_mark;
      accept_open        = 1'b0;
      accept_cycles      = 0;
      accept_beats       = 0;
      accept_stalls      = 0;
      accept_first_stall = -1;
    endfunction

    function void judge_acceptance(bit taken);
      if (!accept_open && vif.fill_tvalid === 1'b1 && fill_queue.size() > 0 && fill_queue[0].mark == MARK_OPEN)
        accept_open = 1'b1;
      if (!accept_open)
        return;

      accept_cycles++;
      if (vif.fill_tvalid !== 1'b1)
        fail("fill source left a cycle without a beat in the acceptance window");
      if (!taken) begin
        accept_stalls++;
        if (accept_first_stall < 0)
          accept_first_stall = vif.cycle;
        return;
      end

      accept_beats++;
      if (fill_queue.size() > 0 && fill_queue[0].mark == accept_close) begin
        accept_open  = 1'b0;
        accept_close = 0;
      end
    endfunction

    //---- Held descriptors ----
    // The window runs from the last beat of the set before held_set to the
    // last beat of held_last, and the source offers a beat in every cycle.
    // The first descriptor of each of these sets finds both memory pairs of
    // its lane in use. The port takes it and at most one more beat, is then
    // closed in one run of cycles that ends before HELD_REOPEN, and takes a
    // beat in every other cycle.

    int      held_last;
    int      held_set;
    longint  held_start;
    int      held_extra;
    bit      held_shut;
    bit      held_reopened;
    int      held_cycles [$];

    function void open_held(int first_set, int last_set);
      held_set   = first_set;
      held_last  = last_set;
      held_start = -1;
      held_cycles.delete();
    endfunction

    function void start_held();
      held_start    = vif.cycle;
      held_extra    = 0;
      held_shut     = 1'b0;
      held_reopened = 1'b0;
      held_cycles.push_back(0);
    endfunction

    function void judge_held(bit taken);
      longint since = vif.cycle - held_start;
      int     mark;

      if (held_start >= 0) begin
        if (vif.fill_tvalid !== 1'b1)
          fail("fill source left a cycle without a beat while held descriptors were judged");
        if (!taken) begin
          held_cycles[held_cycles.size() - 1]++;
          if (since == 1)
            fail($sformatf("fill_tready 0 in the cycle after the last beat of set %0d, before a descriptor of set %0d was taken",
                           held_set - 1, held_set));
          if (held_reopened || since >= HELD_REOPEN)
            fail($sformatf("fill_tready 0 at cycle %0d, %0d cycles after the last beat of set %0d, with no descriptor held: the descriptor of set %0d can go by cycle %0d",
                           vif.cycle, since, held_set - 1, held_set, held_start + HELD_REOPEN - 1));
          held_shut = 1'b1;
        end else if (held_shut) begin
          held_reopened = 1'b1;
        end else if (since > 1) begin
          held_extra++;
          if (held_extra > 1)
            fail($sformatf("fill port took %0d beats behind the held descriptor of set %0d", held_extra, held_set));
        end
      end

      if (!taken || fill_queue.size() == 0)
        return;
      mark = fill_queue[0].mark;
      if (held_start < 0 && mark == MARK_SET + held_set - 1) begin
        start_held();
      end else if (held_start >= 0 && mark == MARK_SET + held_set) begin
        if (held_set == held_last) begin
          held_last  = 0;
          held_start = -1;
        end else begin
          held_set++;
          start_held();
        end
      end
    endfunction

    // Drop every offered beat at a core reset. Called between clock edges.
    task flush_sources();
      fill_queue.delete();
      query_queue.delete();
      vif.fill_tvalid  <= 1'b0;
      vif.query_tvalid <= 1'b0;
      fill_wait     = 0;
      query_wait    = 0;
    endtask

    // Offer the head beats at once, so that the first edge after a reset
    // release already sees them. Called between clock edges.
    task offer_now();
      if (fill_queue.size() > 0) begin
        vif.fill_tdata  <= fill_queue[0].data;
        vif.fill_tlast  <= fill_queue[0].last;
        vif.fill_tdest  <= fill_queue[0].dest;
        vif.fill_tuser  <= fill_queue[0].user;
        vif.fill_tvalid <= 1'b1;
      end
      if (query_queue.size() > 0) begin
        vif.query_tdata  <= query_queue[0].data;
        vif.query_tlast  <= query_queue[0].last;
        vif.query_tuser  <= query_queue[0].user;
        vif.query_tvalid <= 1'b1;
      end
    endtask

    //---- Result sink ----

    reference    expect_refs [$];
    int          expect_index;
    int          ready_percent;
    int          ready_hold;
    bit          ready_block;
    int          hold_first;
    int          hold_index;
    bit          last_known;
    bit          last_valid;
    bit          last_ready;
    logic [63:0] last_data;
    logic        last_last;

    function void result_beat();
      reference    search;
      logic [63:0] expected;
      int          q;
      int          rank;

      if ($isunknown({vof.result_tdata, vof.result_tlast}))
        fail("result beat with unknown bits");
      if (expect_refs.size() == 0)
        fail($sformatf("result beat with no search outstanding: %s", describe(vof.result_tdata)));
      search = expect_refs[0];
      if (expect_index == 0 && search.first_valid < 0) begin
        search.first_valid      = vif.cycle;
        search.first_valid_time = $realtime;
        if (hold_first > 0)
          ready_hold = hold_first;
      end
      if (vif.result_tready !== 1'b1)
        return;

      q        = expect_index / LIST_SIZE;
      rank     = expect_index % LIST_SIZE;
      expected = search.beat(q, rank);
      if (vof.result_tdata !== expected)
        fail($sformatf("%s: beat %0d: got %s, expected %s", search.label, expect_index,
                       describe(vof.result_tdata), describe(expected)));
      if (vof.result_tlast !== (rank == LIST_SIZE - 1))
        fail($sformatf("%s: beat %0d: result_tlast %0d at rank %0d", search.label, expect_index, vof.result_tlast, rank));

      expect_index++;
      if (hold_index > 0 && expect_index == hold_index)
        ready_hold = 100;
      if (expect_index == LIST_SIZE * search.queries) begin
        search.done      = 1'b1;
        search.last_beat = vif.cycle;
        void'(expect_refs.pop_front());
        expect_index = 0;
        batch_closed = 1'b0;
        eos_taken    = 1'b0;
      end
    endfunction

    task result_sink();
      forever begin
        @(posedge vif.clk);
        if (judge_core) begin
          if (vif.rst_n !== 1'b1) begin
            if (vof.result_tvalid !== 1'b0)
              fail("result_tvalid high at a clk edge while rst_n is low");
            last_known = 1'b0;
          end else begin
            if ($isunknown(vof.result_tvalid))
              fail("result_tvalid unknown after reset");
            if (last_known && last_valid && !last_ready &&
                (vof.result_tvalid !== 1'b1 || vof.result_tdata !== last_data || vof.result_tlast !== last_last))
              fail($sformatf("result beat changed while result_tready was 0: %s became valid %0d %s",
                             describe(last_data), vof.result_tvalid, describe(vof.result_tdata)));
            if (vof.result_tvalid === 1'b1)
              result_beat();
            last_known = 1'b1;
            last_valid = vof.result_tvalid;
            last_ready = vif.result_tready;
            last_data  = vof.result_tdata;
            last_last  = vof.result_tlast;
          end
        end

        if (ready_hold > 0) begin
          ready_hold--;
          vif.result_tready <= 1'b0;
        end else if (ready_block) begin
          vif.result_tready <= 1'b0;
        end else begin
          vif.result_tready <= ready_rng.chance(ready_percent);
        end
      end
    endtask

    //---- Ring monitor ----

    ring_packet_t ring_replies [$];
    int           ring_due;
    bit           ring_half;
    logic [15:0]  ring_header;

    task ring_monitor();
      forever begin
        @(posedge vif.ring_clk);
        if (judge_ring) begin
          if (vif.ring_rst_n !== 1'b1) begin
            if (vof.ring_out_valid !== 1'b0)
              fail("ring_out_valid high at a ring_clk edge while ring_rst_n is low");
            ring_half = 1'b0;
          end else begin
            if ($isunknown(vof.ring_out_valid))
              fail("ring_out_valid unknown after reset");
            if (vof.ring_out_valid) begin
              if ($isunknown(vof.ring_out_data))
                fail("ring_out_data unknown in a ring word");
              if (!ring_half) begin
                ring_header = vof.ring_out_data;
                ring_half   = 1'b1;
              end else begin
                ring_half = 1'b0;
                if (ring_due <= 0)
                  fail($sformatf("ring packet %04h %04h with no request outstanding", ring_header, vof.ring_out_data));
                ring_due--;
                ring_replies.push_back({ring_header, vof.ring_out_data});
              end
            end else if (ring_half) begin
              fail($sformatf("ring packet of one word, %04h", ring_header));
            end
          end
        end
      end
    endtask

    //---- Ring host ----

    logic [15:0] scratch     [NODES][2];
    int          ring_count  [NODES];
    realtime     core_fall;
    realtime     core_rise;

    function logic [15:0] header(int kind, int hop, int address);
      logic [15:0] word;
      word[15:14] = kind[1:0];
      word[13:11] = hop[2:0];
      word[10:8]  = 3'b000;
      word[7:0]   = address[7:0];
      return word;
    endfunction

    task ring_send(int kind, int hop, int address, logic [15:0] data);
      ring_due++;
      if (hop < NODES && kind < KIND_REPLY)
        ring_count[hop]++;
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= header(kind, hop, address);
      vif.ring_in_valid <= 1'b1;
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= data;
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b0;
      vif.ring_in_data  <= '0;
    endtask

    task ring_wait(string what, output ring_packet_t reply);
      int waited = 0;
      while (ring_replies.size() == 0) begin
        @(posedge vif.ring_clk);
        waited++;
        if (waited > RING_TIMEOUT)
          fail($sformatf("no ring reply to %s within %0d ring_clk cycles", what, RING_TIMEOUT));
      end
      reply = ring_replies.pop_front();
    endtask

    task ring_request(int kind, int hop, int address, logic [15:0] data, output ring_packet_t reply);
      ring_send(kind, hop, address, data);
      ring_wait($sformatf("kind %0d hop %0d address %02h", kind, hop, address), reply);
    endtask

    task ring_quiet(int cycles);
      repeat (cycles) @(posedge vif.ring_clk);
      if (ring_replies.size() != 0)
        fail("ring reply left over");
    endtask

    function void ring_check(ring_packet_t reply, int kind, int address, logic [15:0] data,
                                       bit check_data, string what);
      if (reply.header !== header(kind, 0, address) || (check_data && reply.data !== data))
        fail($sformatf("%s: ring reply %04h %04h, expected %04h %s", what, reply.header, reply.data,
                       header(kind, 0, address), check_data ? $sformatf("%04h", data) : "with any data"));
    endfunction

    function bit node_has(int hop, int address);
      return (hop == 0) ? (address < CLUSTER_REGS) : (address < LANE_REGS);
    endfunction

    function bit writable(int hop, int address);
      return (hop == 0) ? (address == REG_SCRATCH_C) : (address == REG_SCRATCH || address == REG_SCRATCH2);
    endfunction

    function int scratch_slot(int hop, int address);
      return (hop != 0 && address == REG_SCRATCH2) ? 1 : 0;
    endfunction

    // Value of a register that does not follow the scan: IDs, scratch, reserved.
    function logic [15:0] fixed_value(int hop, int address);
      if (address == 0)
        return (hop == 0) ? 16'(CLUSTER_ID) : 16'(LANE_ID);
      if (writable(hop, address))
        return scratch[hop][scratch_slot(hop, address)];
      return 16'h0000;
    endfunction

    task ring_read(int hop, int address, output logic [15:0] value);
      ring_packet_t reply;
      string        what = $sformatf("read of node %0d address %02h", hop, address);
      ring_request(KIND_READ, hop, address, 16'h0000, reply);
      ring_check(reply, KIND_REPLY, address, 16'h0000, 1'b0, what);
      value = reply.data;
    endtask

    task ring_read_expect(int hop, int address, logic [15:0] expected);
      logic [15:0] value;
      ring_read(hop, address, value);
      if (value !== expected)
        fail($sformatf("node %0d register %02h reads %04h, expected %04h", hop, address, value, expected));
    endtask

    task ring_write(int hop, int address, logic [15:0] value);
      ring_packet_t reply;
      ring_request(KIND_WRITE, hop, address, value, reply);
      ring_check(reply, KIND_REPLY, address, value, 1'b1, $sformatf("write of node %0d address %02h", hop, address));
      if (writable(hop, address))
        scratch[hop][scratch_slot(hop, address)] = value;
    endtask

    task ring_expect_error(int kind, int hop, int address, logic [15:0] value);
      ring_packet_t reply;
      ring_request(kind, hop, address, value, reply);
      ring_check(reply, KIND_ERROR, address, (kind == KIND_WRITE) ? value : 16'h0000, 1'b1,
                 $sformatf("kind %0d to node %0d address %02h", kind, hop, address));
    endtask

    // Scratch registers of every node, written with fresh values.
    task ring_write_scratch(int hop);
      logic [15:0] value = 16'(data_rng.range(1, 16'hFFFF));
      ring_write(hop, (hop == 0) ? REG_SCRATCH_C : REG_SCRATCH, value);
    endtask

    task ring_check_scratch();
      for (int hop = 0; hop < NODES; hop++) begin
        if (hop == 0) begin
          ring_read_expect(0, REG_SCRATCH_C, scratch[0][0]);
        end else begin
          ring_read_expect(hop, REG_SCRATCH, scratch[hop][0]);
          ring_read_expect(hop, REG_SCRATCH2, scratch[hop][1]);
        end
      end
    endtask

    function void clear_scratch();
      for (int hop = 0; hop < NODES; hop++) begin
        scratch[hop][0] = 16'h0000;
        scratch[hop][1] = 16'h0000;
      end
    endfunction

    //---- Stimulus ----

    function reference new_search(string label, int queries);
      reference search = new();
      search.clear(queries);
      search.label = label;
      return search;
    endfunction

    // Query modes: uniform, small, positive, negative, extreme, pairs.
    function void make_query(reference search, int q, int mode);
      int extreme = data_rng.range(0, 2);
      for (int d = 0; d < DIMS; d += 2) begin
        int first;
        int second;
        case (mode)
          1:       begin first = data_rng.range(-3, 3);     second = data_rng.range(-3, 3);     end
          2:       begin first = data_rng.range(1, 127);    second = data_rng.range(1, 127);    end
          3:       begin first = data_rng.range(-128, -1);  second = data_rng.range(-128, -1);  end
          4:       begin
                     first  = (extreme == 0) ? -128 : 127;
                     second = (extreme == 2) ? -128 : first;
                   end
          5:       begin first = data_rng.range(-128, 127); second = first;                     end
          default: begin first = data_rng.range(-128, 127); second = data_rng.range(-128, 127); end
        endcase
        search.query[q][d]     = byte'(first);
        search.query[q][d + 1] = byte'(second);
      end
    endfunction

    function void make_queries(reference search, int mode);
      for (int q = 0; q < search.queries; q++)
        make_query(search, q, mode);
    endfunction

    // Queries first to last of a search; the batch ends on the search's last
    // query when user_on_last is set or it is the sixteenth.
    task push_query_range(reference search, int first, int last, bit user_on_last);
      query_beat_t beat;
      bit          batch_end;
      for (int q = first; q <= last; q++) begin
        for (int b = 0; b < 8; b++) begin
          beat = '0;
          for (int i = 0; i < 16; i++)
            beat.data[8 * i +: 8] = search.query[q][16 * b + i];
          beat.last = (b == 7);
          batch_end = (b == 7) && (q == search.queries - 1) && (user_on_last || q == MAX_QUERIES - 1);
          beat.user = (b == 7) && (q == search.queries - 1) && user_on_last;
          if (query_corrupt) begin
            if (gap_rng.chance(5))
              beat.last = ~beat.last;
            if (b != 7 && gap_rng.chance(10))
              beat.user = 1'b1;
          end
          beat.mark = batch_end ? 8'(MARK_BATCH) : 8'd0;
          query_queue.push_back(beat);
        end
      end
    endtask

    task push_queries(reference search, bit user_on_last);
      push_query_range(search, 0, search.queries - 1, user_on_last);
    endtask

    function logic [255:0] descriptor(block_set s, int lane, bit garbage);
      logic [255:0] word = '0;
      if (garbage)
        for (int i = 0; i < 8; i++)
          word[32 * i +: 32] = gap_rng.next();
      for (int k = 0; k < BANKS; k++) begin
        word[64 * k +: 24]      = s.base[lane][k][23:0];
        word[64 * k + 32 +: 6]  = s.field[lane][k][5:0];
      end
      word[255] = 1'b0;
      return word;
    endfunction

    function fill_beat_t lane_beat(block_set s, int lane, int position, bit garbage);
      fill_beat_t beat = '0;
      int         line;
      int         plane;
      beat.dest = lane[1:0];
      if (position == 0) begin
        beat.user = 1'b1;
        beat.data = descriptor(s, lane, garbage);
      end else begin
        line  = (position - 1) / 8;
        plane = (position - 1) % 8;
        beat.data[127:0]   = s.plane(lane, 0, line, plane);
        beat.data[255:128] = s.plane(lane, 1, line, plane);
        beat.last          = (position == DATA_BEATS);
      end
      return beat;
    endfunction

    // One block set; lanes in the given order, one packet after another or
    // interleaved beat by beat. The last beat carries the mark.
    task push_set(block_set s, int order [LANES], bit interleave, int mark, bit garbage);
      int start = fill_queue.size();
      if (interleave) begin
        for (int position = 0; position <= DATA_BEATS; position++)
          for (int i = 0; i < LANES; i++)
            if (s.sent[order[i]] && position <= s.words[order[i]])
              fill_queue.push_back(lane_beat(s, order[i], position, garbage));
      end else begin
        for (int i = 0; i < LANES; i++)
          if (s.sent[order[i]])
            for (int position = 0; position <= s.words[order[i]]; position++)
              fill_queue.push_back(lane_beat(s, order[i], position, garbage));
      end
      if (fill_queue.size() > start)
        fill_queue[fill_queue.size() - 1].mark = 8'(mark);
    endtask

    // Data beats to lanes with no open packet, which the cluster discards.
    task push_stray(int count);
      fill_beat_t beat;
      for (int i = 0; i < count; i++) begin
        beat = '0;
        for (int n = 0; n < 8; n++)
          beat.data[32 * n +: 32] = gap_rng.next();
        beat.dest = 2'(gap_rng.range(0, 3));
        fill_queue.push_back(beat);
      end
    endtask

    task push_end();
      fill_beat_t beat = '0;
      beat.data[255] = 1'b1;
      beat.user      = 1'b1;
      beat.last      = 1'b1;
      beat.dest      = 2'(gap_rng.range(0, 3));
      beat.mark      = 8'(MARK_END);
      fill_queue.push_back(beat);
    endtask

    function void lane_order(output int order [LANES], input bit shuffle);
      for (int i = 0; i < LANES; i++)
        order[i] = i;
      if (shuffle)
        for (int i = LANES - 1; i > 0; i--) begin
          int j   = gap_rng.range(0, i);
          int tmp = order[i];
          order[i] = order[j];
          order[j] = tmp;
        end
    endfunction

    task push_sets(block_set sets [$], bit shuffle, bit interleave, bit garbage);
      int order [LANES];
      foreach (sets[s]) begin
        lane_order(order, shuffle);
        push_set(sets[s], order, interleave, MARK_SET + s, garbage);
      end
    endtask

    function void clear_marks();
      for (int i = 0; i < MARKS; i++) begin
        mark_cycle[i] = -1;
        mark_time[i]  = 0.0;
      end
    endfunction

    //---- Data sets ----

    byte full_base [DIMS];

    function void new_full_base();
      for (int d = 0; d < DIMS; d++)
        full_base[d] = byte'(data_rng.range(-128, 127));
    endfunction

    // Every line shares planes 7 to 1 with full_base up to swaps within
    // element pairs, and plane 0 is random. Against pair-equal queries every
    // line has the same bound after plane 1, so none drops before plane 0.
    function block_set full_read_set(int unsigned first_id);
      block_set s = new();
      s.number(first_id);
      for (int j = 0; j < LANES; j++)
        for (int k = 0; k < BANKS; k++)
          for (int l = 0; l < BLOCK_LINES; l++)
            for (int d = 0; d < DIMS; d += 2) begin
              logic [7:0] first  = full_base[d];
              logic [7:0] second = full_base[d + 1];
              if (data_rng.chance(50)) begin
                first  = full_base[d + 1];
                second = full_base[d];
              end
              first[0]  = data_rng.chance(50);
              second[0] = data_rng.chance(50);
              s.elem[j][k][l][d]     = byte'(first);
              s.elem[j][k][l][d + 1] = byte'(second);
            end
      return s;
    endfunction

    function block_set random_set(int unsigned first_id, int low, int high);
      block_set s = new();
      s.number(first_id);
      s.fill_random(data_rng, low, high);
      return s;
    endfunction

    // Fails when a line of these sets could drop before its last plane.
    function void check_full_read(reference search, block_set sets [$]);
      foreach (sets[s])
        for (int j = 0; j < LANES; j++)
          for (int k = 0; k < BANKS; k++)
            for (int l = 0; l < sets[s].count(j, k); l++)
              for (int q = 0; q < search.queries; q++)
                if (search.bound_after_plane1(sets[s], j, k, l, q) < search.threshold(q))
                  fail($sformatf("%s: bench data lets set %0d lane %0d bank %0d line %0d drop early",
                                 search.label, s, j, k, l));
    endfunction

    //---- Search control ----

    task start_search(reference search, block_set sets [$]);
      foreach (sets[s])
        search.add_set(sets[s]);
      expect_refs.push_back(search);
    endtask

    task wait_search(reference search);
      longint start = vif.cycle;
      while (!search.done) begin
        @(posedge vif.clk);
        if (vif.cycle - start > WAIT_LIMIT)
          fail($sformatf("%s: %0d of %0d result beats after %0d cycles, %0d fill and %0d query beats not taken",
                         search.label, (expect_refs.size() > 0 && expect_refs[0] == search) ? expect_index : 0,
                         LIST_SIZE * search.queries, WAIT_LIMIT, fill_queue.size(), query_queue.size()));
      end
      $display("search %s: %0d queries, results from cycle %0d to %0d", search.label, search.queries,
               search.first_valid, search.last_beat);
    endtask

    task wait_mark(int mark);
      longint start = vif.cycle;
      while (mark_cycle[mark] < 0) begin
        @(posedge vif.clk);
        if (vif.cycle - start > WAIT_LIMIT)
          fail($sformatf("stream stalled before mark %0d", mark));
      end
    endtask

    // Sets and queries together, then the end-of-scan mark.
    task run_search(reference search, block_set sets [$], bit shuffle, bit interleave, bit garbage);
      clear_marks();
      start_search(search, sets);
      push_queries(search, 1'b1);
      push_sets(sets, shuffle, interleave, garbage);
      push_end();
      wait_search(search);
    endtask

    function real rate(longint lines, longint cycles);
      if (cycles <= 0)
        return 0.0;
      return real'(lines) / real'(cycles);
    endfunction

    //---- Resets ----

    task reset_both();
      vif.rst_n      = 1'b0;
      vif.ring_rst_n = 1'b0;
      repeat (4) @(posedge vif.ring_clk);
      judge_core = 1'b1;
      judge_ring = 1'b1;
      repeat (4) @(posedge vif.ring_clk);
      #1.1;
      vif.ring_rst_n = 1'b1;
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n     = 1'b1;
      core_rise = $realtime;
      repeat (RING_SETTLE) @(posedge vif.ring_clk);
    endtask

    // Start of a core reset, between two clk edges.
    task core_reset_assert();
      vif.rst_n     = 1'b0;
      core_fall = $realtime;
      if (verbose)
        $display("rst_n falls at cycle %0d, %.1f ns", vif.cycle, $realtime);
      flush_sources();
      expect_refs.delete();
      expect_index = 0;
      batch_closed = 1'b0;
      eos_taken    = 1'b0;
      clear_scratch();
    endtask

    task core_reset_release();
      vif.rst_n     = 1'b1;
      core_rise = $realtime;
      offer_now();
    endtask

    //---- Tests: throughput ----

    // No line drops before plane 0, 16 queries, fill running during the scan.
    task test_workload();
      int       sets_count = 3;
      reference search     = new_search("workload", MAX_QUERIES);
      block_set sets [$];
      longint   window;
      real      figure;

      make_queries(search, 5);
      new_full_base();
      for (int s = 0; s < sets_count; s++)
        sets.push_back(full_read_set('h10_0000 + SET_LINES * s));
      run_search(search, sets, 1'b0, 1'b0, 1'b0);
      check_full_read(search, sets);

      if (mark_cycle[MARK_BATCH] > mark_cycle[MARK_SET])
        fail("workload: query batch ended after set 0 was in");
      window = search.first_valid - mark_cycle[MARK_SET];
      figure = rate(longint'(sets_count) * SET_LINES * MAX_QUERIES, window);
      $display("FIGURE window_start_ns %.1f", mark_time[MARK_SET]);
      $display("FIGURE window_end_ns %.1f", search.first_valid_time);
      $display("FIGURE lines_per_cycle %.3f", figure);
      if (figure < 0.97)
        fail($sformatf("lines_per_cycle %.3f below 0.97 (%0d cycles)", figure, window));
    endtask

    // Every line of the three cold sets drops after its sign plane, because
    // the warm set ahead of them, two lines a block, fills every list with
    // higher scores. Both rate windows are bounded by port events alone: no
    // line of a set is read before the last beat of the set is taken, and the
    // last line of the search is read before the first result beat.
    task test_drop();
      reference search    = new_search("drop", MAX_QUERIES);
      reference warm_only = new_search("drop warm", MAX_QUERIES);
      block_set warm;
      block_set sets [$];
      int       cold_drops;
      longint   peak_window;
      longint   fill_window;
      real      peak_rate;
      real      fill_rate;
      real      accept_rate;

      make_queries(search, 2);
      warm = random_set('h00_0000, 32, 127);
      for (int j = 0; j < LANES; j++)
        warm.field[j] = '{2, 2};
      sets = {warm};
      for (int i = 0; i < 3; i++)
        sets.push_back(random_set('h00_1000 + SET_LINES * i, -128, -1));

      warm_only.copy_queries(search);
      warm_only.add_set(warm);
      for (int i = 1; i < sets.size(); i++)
        for (int j = 0; j < LANES; j++)
          for (int k = 0; k < BANKS; k++)
            for (int l = 0; l < BLOCK_LINES; l++)
              for (int q = 0; q < MAX_QUERIES; q++)
                if (warm_only.bound_after_sign(sets[i], j, k, l, q) >= warm_only.threshold(q))
                  fail("drop: bench data keeps a line past its sign plane");

      // Warm set and first cold set fill the two free pairs of every lane.
      clear_marks();
      start_search(search, sets);
      push_queries(search, 1'b1);
      push_sets(sets, 1'b0, 1'b0, 1'b0);
      open_acceptance(0, MARK_SET + 1);
      open_held(2, 3);
      push_end();
      wait_search(search);

      // Each lane finishes its warm lines and drops every cold line.
      cold_drops = 3 * BANKS * BLOCK_LINES * MAX_QUERIES;
      for (int j = 0; j < LANES; j++) begin
        ring_read_expect(j + 1, REG_FINISHED, 16'((warm.count(j, 0) + warm.count(j, 1)) * MAX_QUERIES));
        ring_read_expect(j + 1, REG_DROPPED, 16'(cold_drops));
      end

      // Peak: the last cold set, resident, read with the fill port idle
      peak_window = search.first_valid - mark_cycle[MARK_SET + 3];
      peak_rate   = rate(SET_LINES * MAX_QUERIES, peak_window);

      // Fill running: the second and third cold sets between last beats
      fill_window = mark_cycle[MARK_SET + 3] - mark_cycle[MARK_SET + 1];
      fill_rate   = rate(2 * SET_LINES * MAX_QUERIES, fill_window);

      accept_rate = rate(accept_beats, accept_cycles);
      $display("FIGURE drop_window_cycles %0d", peak_window);
      $display("FIGURE drop_lines_per_cycle %.3f", peak_rate);
      $display("FIGURE drop_fill_lines_per_cycle %.3f", fill_rate);
      $display("FIGURE fill_beats_per_cycle %.3f", accept_rate);

      // Upper limits: one plane read per bank and cycle, one beat per cycle
      if (peak_rate < 7.0 || peak_rate > 8.0)
        fail($sformatf("drop_lines_per_cycle %.3f outside 7.0 to 8.0 (%0d cycles)", peak_rate, peak_window));
      if (fill_rate < 3.5 || fill_rate > 4.0)
        fail($sformatf("drop_fill_lines_per_cycle %.3f outside 3.5 to 4.0 (%0d cycles)", fill_rate, fill_window));
      if (accept_close != 0 || accept_beats != 2 * LANES * (DATA_BEATS + 1))
        fail($sformatf("fill acceptance window ended after %0d of %0d beats", accept_beats,
                       2 * LANES * (DATA_BEATS + 1)));
      if (accept_stalls != 0)
        fail($sformatf("fill_tready 0 in %0d of %0d cycles with a beat offered and a free pair in every lane, first at cycle %0d",
                       accept_stalls, accept_cycles, accept_first_stall));

      // Sets 2 and 3 each wait for the pair of the set two before.
      if (held_last != 0 || held_cycles.size() != 2)
        fail($sformatf("held descriptors judged for %0d of sets 2 and 3", held_cycles.size()));
      $display("fill: the held descriptors of sets 2 and 3 closed the port for %0d and %0d cycles",
               held_cycles[0], held_cycles[1]);
    endtask

    // The no-drop figure must not depend on the order of fill packets.
    task test_fillorder();
      int       queries = 8;
      block_set sets [$];
      reference first   = new_search("fill lane by lane", queries);
      reference second  = new_search("fill interleaved", queries);
      real      figure [2];

      make_queries(first, 5);
      second.copy_queries(first);
      new_full_base();
      for (int s = 0; s < 3; s++)
        sets.push_back(full_read_set('h20_0000 + 'h1000 * s));

      run_search(first, sets, 1'b1, 1'b0, 1'b0);
      check_full_read(first, sets);
      figure[0] = rate(3 * SET_LINES * queries, first.first_valid - mark_cycle[MARK_SET]);
      run_search(second, sets, 1'b0, 1'b1, 1'b0);
      figure[1] = rate(3 * SET_LINES * queries, second.first_valid - mark_cycle[MARK_SET]);

      $display("FIGURE lines_per_cycle_lane_order %.3f", figure[0]);
      $display("FIGURE lines_per_cycle_interleaved %.3f", figure[1]);
      if (figure[0] > 1.02 * figure[1] || figure[1] > 1.02 * figure[0])
        fail($sformatf("fillorder: %.3f and %.3f lines per cycle differ by more than 2%%", figure[0], figure[1]));
    endtask

    // A memory pair goes back to filling only once no pass reads it. Set 1
    // fills pair 1, and its last pass reads it after a pass that drops every
    // line at the sign plane, so the pass of set 2 that supersedes pair 1
    // commits while that last pass is still early. Set 3 waits for pair 1
    // with data that differs in every plane.
    task test_reuse();
      int       queries = 7;
      reference search  = new_search("pair reuse", queries);
      block_set sets [$];
      byte      value [4] = '{100, -100, 0, 99};

      for (int q = 0; q < queries; q++)
        for (int d = 0; d < DIMS; d++)
          search.query[q][d] = (q == queries - 2) ? 8'sd1 : -8'sd1;
      for (int n = 0; n < 4; n++) begin
        block_set s = new();
        s.number('h08_0000 + 'h1000 * n);
        for (int j = 0; j < LANES; j++)
          for (int k = 0; k < BANKS; k++)
            for (int l = 0; l < BLOCK_LINES; l++)
              s.fill_line(j, k, l, value[n]);
        sets.push_back(s);
      end
      run_search(search, sets, 1'b0, 1'b0, 1'b0);
    endtask

    //---- Tests: lists ----

    function block_set mixed_set(int unsigned first_id);
      block_set s    = new();
      int       mode = data_rng.range(0, 3);
      s.number(first_id);
      case (mode)
        0: s.fill_random(data_rng, -128, 127);
        1: s.fill_random(data_rng, -20, 127);
        2: s.fill_random(data_rng, -4, 4);
        default: s.fill_random(data_rng, -128, 127);
      endcase
      // copies of other lines give equal scores under different IDs
      if (mode == 3 || data_rng.chance(30))
        for (int i = 0; i < 40; i++) begin
          int j = data_rng.range(0, LANES - 1);
          int k = data_rng.range(0, BANKS - 1);
          int l = data_rng.range(0, BLOCK_LINES - 1);
          s.copy_line(j, k, l, data_rng.range(0, LANES - 1), data_rng.range(0, BANKS - 1), data_rng.range(0, 3));
        end
      if (data_rng.chance(20))
        s.fill_line(data_rng.range(0, LANES - 1), data_rng.range(0, 1), data_rng.range(0, 31), data_rng.chance(50) ? -128 : 127);
      return s;
    endfunction

    // Random counts, IDs that may wrap, some lanes left for the end-of-scan mark.
    function void shape_set(block_set s, bit last);
      for (int j = 0; j < LANES; j++)
        for (int k = 0; k < BANKS; k++) begin
          int roll = data_rng.range(0, 99);
          if (roll < 65)
            s.field[j][k] = BLOCK_LINES;
          else if (roll < 90)
            s.field[j][k] = data_rng.range(0, BLOCK_LINES);
          else
            s.field[j][k] = data_rng.range(BLOCK_LINES + 1, 63);
        end
      if (last && data_rng.chance(50)) begin
        for (int j = 0; j < LANES; j++)
          s.sent[j] = data_rng.chance(50);
      end
    endfunction

    task test_random();
      reference searches [2];
      block_set sets [2][$];
      int       first_id;

      fill_gap_percent  = 30;
      fill_gap_max      = 6;
      query_gap_percent = 30;
      query_gap_max     = 6;
      query_corrupt     = 1'b1;
      ready_percent     = 60;

      // The second search is offered while the first is still running.
      clear_marks();
      for (int n = 0; n < 2; n++) begin
        int queries = data_rng.range(1, MAX_QUERIES);
        int count   = data_rng.range(1, 3);
        searches[n] = new_search($sformatf("random %0d", n), queries);
        for (int q = 0; q < queries; q++)
          make_query(searches[n], q, data_rng.chance(50) ? 0 : data_rng.range(1, 5));
        first_id = data_rng.chance(25) ? 'hFF_FF00 : data_rng.range(0, 'hF0_0000);
        for (int s = 0; s < count; s++) begin
          block_set b = mixed_set(first_id + 'h400 * s);
          shape_set(b, s == count - 1);
          sets[n].push_back(b);
        end
        start_search(searches[n], sets[n]);
        push_queries(searches[n], queries < MAX_QUERIES || data_rng.chance(50));
        push_sets(sets[n], 1'b1, data_rng.chance(50), 1'b1);
        push_end();
      end
      wait_search(searches[0]);
      wait_search(searches[1]);
    endtask

    // Empty lists at the start, equal or rising scores in every lane, and long
    // holds of result_tready.
    task test_burst();
      reference rising = new_search("burst rising", MAX_QUERIES);
      reference equal  = new_search("burst equal", 8);
      block_set sets [$];
      block_set s;
      byte      line [DIMS];

      hold_first    = 100;
      hold_index    = 100;
      ready_percent = 80;

      make_queries(rising, 2);
      s = new();
      s.number('h00_4000);
      for (int n = 0; n < SET_LINES * DIMS; n++)
        s.elem[n / (BANKS * BLOCK_LINES * DIMS)][(n / (BLOCK_LINES * DIMS)) % BANKS][(n / DIMS) % BLOCK_LINES][n % DIMS]
          = byte'(-128 + 8 * ((n / DIMS) % BLOCK_LINES) + n % 4);
      sets = {s};
      run_search(rising, sets, 1'b0, 1'b1, 1'b0);

      make_queries(equal, 0);
      for (int d = 0; d < DIMS; d++)
        line[d] = byte'(data_rng.range(-128, 127));
      sets = {};
      for (int n = 0; n < 2; n++) begin
        s = new();
        s.number('h00_8000 + SET_LINES * (1 - n));
        for (int n = 0; n < SET_LINES * DIMS; n++)
          s.elem[n / (BANKS * BLOCK_LINES * DIMS)][(n / (BLOCK_LINES * DIMS)) % BANKS][(n / DIMS) % BLOCK_LINES][n % DIMS]
            = line[n % DIMS];
        sets.push_back(s);
      end
      run_search(equal, sets, 1'b1, 1'b0, 1'b0);
    endtask

    // Short searches: 257, 300, 10 and no vectors, and a packet cut short by
    // the end-of-scan mark. Zero padding would win query 0.
    task test_short();
      int       sizes [5] = '{257, 300, 10, 0, 140};
      reference search;
      block_set sets [$];
      block_set s;

      foreach (sizes[n]) begin
        search = new_search($sformatf("short %0d", sizes[n]), 3);
        make_query(search, 0, 3);
        make_query(search, 1, 0);
        make_query(search, 2, 2);
        sets = {};
        if (sizes[n] == 10) begin
          s = random_set('h00_0100, 1, 127);
          s.sent     = '{0, 1, 0, 1};
          s.field[1] = '{4, 0};
          s.field[3] = '{0, 6};
          for (int j = 0; j < LANES; j++)
            for (int k = 0; k < BANKS; k++)
              for (int l = s.count(j, k); l < BLOCK_LINES; l++)
                s.fill_line(j, k, l, 0);
          sets.push_back(s);
        end else if (sizes[n] == 140) begin
          s = random_set('h00_0400, 1, 127);
          s.sent     = '{1, 1, 1, 0};
          s.field[2] = '{20, 5};
          s.cut(2, 96);
          sets.push_back(s);
        end else if (sizes[n] > 0) begin
          sets.push_back(random_set('h01_0000 * (n + 1), 1, 127));
          s = random_set('h01_0000 * (n + 1) + SET_LINES, 1, 127);
          s.sent = '{1, 0, 0, 0};
          s.field[0][0] = (sizes[n] - SET_LINES > BLOCK_LINES) ? BLOCK_LINES : sizes[n] - SET_LINES;
          s.field[0][1] = (sizes[n] - SET_LINES > BLOCK_LINES) ? sizes[n] - SET_LINES - BLOCK_LINES : 0;
          for (int k = 0; k < BANKS; k++)
            for (int l = s.count(0, k); l < BLOCK_LINES; l++)
              s.fill_line(0, k, l, 0);
          sets.push_back(s);
        end
        clear_marks();
        start_search(search, sets);
        push_queries(search, 1'b1);
        push_stray(3);
        push_sets(sets, sizes[n] != 140, n == 1, 1'b0);
        push_end();
        wait_search(search);
      end
    endtask

    // Queries of very different scales share slots; a low query then takes the
    // number of a high one.
    task test_scales();
      reference first  = new_search("scales", 7);
      reference second = new_search("scales reuse", 3);
      block_set sets [$];
      block_set s;

      for (int q = 0; q < 7; q++)
        make_query(first, q, ((q / 2) % 2 == 0) ? ((q == 0) ? 4 : 2) : 1);
      for (int n = 0; n < 2; n++) begin
        s = random_set('h30_0000 + SET_LINES * n, -128, 127);
        s.fill_line(n, 0, 3, -128);
        s.fill_line(n + 1, 1, 9, 127);
        for (int d = 0; d < DIMS; d++)
          s.elem[3][n][20][d] = byte'((d % 2 == 1) ? -128 : 127);
        sets.push_back(s);
      end
      run_search(first, sets, 1'b0, 1'b1, 1'b0);

      make_query(second, 0, 1);
      make_query(second, 1, 2);
      make_query(second, 2, 1);
      sets = {random_set('h31_0000, -128, 127)};
      run_search(second, sets, 1'b0, 1'b0, 1'b0);
    endtask

    // One query over three sets, so its list stays in place. The counters
    // of the first search are read again once the next batch is loaded.
    task test_onequery();
      reference first  = new_search("one query", 1);
      reference second = new_search("one query again", 1);
      block_set sets [$];

      make_query(first, 0, 0);
      for (int s = 0; s < 3; s++)
        sets.push_back(mixed_set('h40_0000 + SET_LINES * s));
      run_search(first, sets, 1'b0, 1'b0, 1'b0);
      check_search_counters(sets, 1);

      make_query(second, 0, 1);
      clear_marks();
      push_queries(second, 1'b1);
      wait_mark(MARK_BATCH);
      repeat (20) @(posedge vif.clk);
      ring_read_expect(0, REG_SETS_C, 16'h0000);
      ring_read_expect(0, REG_INSERTS_C, 16'h0000);
      for (int j = 0; j < LANES; j++)
        ring_read_expect(j + 1, REG_PASSES, 16'h0003);

      sets = {mixed_set('h41_0000)};
      start_search(second, sets);
      push_sets(sets, 1'b1, 1'b1, 1'b0);
      push_end();
      wait_search(second);
      check_search_counters(sets, 1);
    endtask

    // Counters after a search. Every scanned line either passes plane 0 or
    // drops, so each lane's two counts add up to its lines times the
    // queries, whatever the order of drops.
    task check_search_counters(block_set sets [$], int queries);
      logic [15:0] finished;
      logic [15:0] dropped;
      logic [15:0] inserts;
      int          lines;
      int          total_lines    = 0;
      int          finished_total = 0;
      int          least;

      ring_read_expect(0, REG_SETS_C, 16'(sets.size()));
      for (int j = 0; j < LANES; j++) begin
        lines = 0;
        foreach (sets[s])
          for (int k = 0; k < BANKS; k++)
            lines += sets[s].count(j, k);
        total_lines += lines;
        ring_read_expect(j + 1, REG_PASSES, 16'((sets.size() * queries) % 256));
        ring_read(j + 1, REG_FINISHED, finished);
        ring_read(j + 1, REG_DROPPED, dropped);
        if (16'(finished + dropped) !== 16'(lines * queries))
          fail($sformatf("lane %0d counts %0d finished and %0d dropped lines, expected %0d in all",
                         j, finished, dropped, lines * queries));
        finished_total += int'(finished);
      end

      least = queries * ((total_lines < LIST_SIZE) ? total_lines : LIST_SIZE);
      ring_read(0, REG_INSERTS_C, inserts);
      if (int'(inserts) < least || int'(inserts) > finished_total)
        fail($sformatf("INSERTS reads %0d, expected %0d to %0d", inserts, least, finished_total));
    endtask

    //---- Tests: resets ----

    // Reply to a request that overlapped a core reset: a reply or an error
    // reply to its own address, exactly once.
    task ring_either(int kind, int hop, int address, logic [15:0] data, string what);
      ring_packet_t reply;
      logic [15:0]  expected;
      ring_wait(what, reply);
      if (reply.header === header(KIND_ERROR, 0, address))
        expected = (kind == KIND_WRITE) ? data : 16'h0000;
      else if (reply.header === header(KIND_REPLY, 0, address))
        expected = (kind == KIND_WRITE) ? data : fixed_value(hop, address);
      else
        fail($sformatf("%s: ring reply %04h %04h", what, reply.header, reply.data));
      if (reply.data !== expected)
        fail($sformatf("%s: ring reply %04h %04h, expected data %04h", what, reply.header, reply.data, expected));
    endtask

    // Bring the count of requests to every node to the wanted parity.
    task ring_parity(bit odd);
      for (int hop = 0; hop < NODES; hop++)
        if (ring_count[hop] % 2 != int'(odd))
          ring_write_scratch(hop);
    endtask

    // Requests to every node while rst_n is low: error replies.
    task ring_during_core_reset();
      for (int hop = 0; hop < NODES; hop++)
        ring_expect_error(KIND_READ, hop, 0, 16'h0000);
      ring_expect_error(KIND_WRITE, 2, REG_SCRATCH, 16'h1234);
      ring_expect_error(KIND_WRITE, 0, REG_SCRATCH_C, 16'h4321);
    endtask

    task wait_core_settled();
      repeat (RING_SETTLE) @(posedge vif.ring_clk);
    endtask

    // A read of a node's ID outstanding when a short core reset starts,
    // delay ring_clk cycles after its data word. The write and read before
    // it leave the node's reply toggle as the last reset left it, and its
    // reply register holding a value other than the ID.
    task core_reset_during_read(int hop, int delay);
      int          address = (hop == 0) ? REG_SCRATCH_C : REG_SCRATCH;
      logic [15:0] value   = 16'(data_rng.range(1, 16'hFFFF));

      ring_write(hop, address, value);
      ring_read_expect(hop, address, value);
      ring_send(KIND_READ, hop, 0, 16'h0000);
      repeat (delay) @(posedge vif.ring_clk);
      #1.0;
      core_reset_assert();
      repeat (3) @(posedge vif.clk);
      #(period_ns * 0.5);
      core_reset_release();
      ring_either(KIND_READ, hop, 0, 16'h0000, $sformatf("read of node %0d outstanding at a core reset", hop));
      ring_quiet(30);
      wait_core_settled();
    endtask

    task test_core_reset();
      reference aborted;
      reference search;
      block_set sets [$];
      int       pending_hop;
      logic [15:0] pending_value;

      // 1: mid-scan, odd request counts, a write outstanding
      ring_parity(1'b0);
      for (int hop = 0; hop < NODES; hop++)
        ring_write_scratch(hop);
      aborted = new_search("aborted in scan", MAX_QUERIES);
      make_queries(aborted, 2);
      sets = {random_set('h50_0000, 64, 127), random_set('h50_0100, 64, 127)};
      clear_marks();
      start_search(aborted, sets);
      push_queries(aborted, 1'b1);
      push_sets(sets, 1'b0, 1'b0, 1'b0);
      push_end();
      wait_mark(MARK_SET);
      repeat (700) @(posedge vif.clk);

      pending_value = 16'hA5C3;
      ring_send(KIND_WRITE, 3, REG_SCRATCH, pending_value);
      @(posedge vif.clk);
      #(period_ns * 0.4);
      core_reset_assert();
      ring_either(KIND_WRITE, 3, REG_SCRATCH, pending_value, "write outstanding at core reset 1");
      ring_quiet(30);
      repeat (4) @(posedge vif.ring_clk);
      ring_during_core_reset();
      ring_quiet(30);

      search = new_search("after core reset 1", 5);
      make_queries(search, 0);
      sets = {mixed_set('h51_0000)};
      start_search(search, sets);
      push_queries(search, 1'b1);
      push_sets(sets, 1'b1, 1'b1, 1'b0);
      push_end();
      @(posedge vif.clk);
      #(period_ns * 0.6);
      core_reset_release();
      ring_send(KIND_READ, 1, 0, 16'h0000);
      ring_either(KIND_READ, 1, 0, 16'h0000, "read just after core reset 1");
      wait_core_settled();
      ring_check_scratch();
      wait_search(search);

      // 2: mid-fill, even request counts, a cluster write outstanding
      ring_parity(1'b0);
      aborted = new_search("aborted in fill", 4);
      make_queries(aborted, 2);
      sets = {random_set('h52_0000, 64, 127), random_set('h52_0100, 64, 127)};
      clear_marks();
      start_search(aborted, sets);
      push_queries(aborted, 1'b1);
      push_sets(sets, 1'b0, 1'b1, 1'b0);
      push_end();
      repeat (600) @(posedge vif.clk);
      ring_send(KIND_WRITE, 0, REG_SCRATCH_C, 16'h3C5A);
      repeat (2) @(posedge vif.ring_clk);
      @(posedge vif.clk);
      #(period_ns * 0.45);
      core_reset_assert();
      repeat (40) @(posedge vif.clk);
      search = new_search("after core reset 2", 6);
      make_queries(search, 1);
      sets = {mixed_set('h53_0000), mixed_set('h53_0100)};
      start_search(search, sets);
      push_queries(search, 1'b1);
      push_sets(sets, 1'b0, 1'b0, 1'b0);
      push_end();
      #(period_ns * 0.5);
      core_reset_release();
      ring_either(KIND_WRITE, 0, REG_SCRATCH_C, 16'h3C5A, "write outstanding at core reset 2");
      ring_quiet(30);
      wait_core_settled();
      ring_check_scratch();
      wait_search(search);

      // 3: a 3 ns reset between two ring_clk edges, mid-scan, odd counts
      ring_parity(1'b1);
      aborted = new_search("aborted by a short reset", MAX_QUERIES);
      make_queries(aborted, 2);
      sets = {random_set('h54_0000, 64, 127)};
      clear_marks();
      start_search(aborted, sets);
      push_queries(aborted, 1'b1);
      push_sets(sets, 1'b0, 1'b0, 1'b0);
      push_end();
      wait_mark(MARK_SET);
      repeat (300) @(posedge vif.clk);
      search = new_search("after short core reset", MAX_QUERIES);
      make_queries(search, 0);
      sets = {mixed_set('h55_0000), mixed_set('h55_0100)};
      pending_hop = 2;
      ring_send(KIND_WRITE, pending_hop, REG_SCRATCH2, 16'h0F0F);
      @(posedge vif.ring_clk);
      #1.0;
      core_reset_assert();
      start_search(search, sets);
      push_queries(search, 1'b1);
      #3.0;
      core_reset_release();
      ring_either(KIND_WRITE, pending_hop, REG_SCRATCH2, 16'h0F0F, "write outstanding at the short core reset");
      ring_quiet(30);
      wait_core_settled();
      ring_check_scratch();

      // No line of the aborted search may reach a counter after the reset.
      // The sets follow the check, so that no pass is committed before it.
      ring_read_expect(0, REG_SETS_C, 16'h0000);
      ring_read_expect(0, REG_INSERTS_C, 16'h0000);
      for (int hop = 1; hop < NODES; hop++)
        for (int address = REG_PASSES; address <= REG_DROPPED; address++)
          ring_read_expect(hop, address, 16'h0000);
      push_sets(sets, 1'b1, 1'b1, 1'b0);
      push_end();
      wait_search(search);

      // 4: short resets around the cycle in which each node passes an
      // outstanding read to its core side
      for (int hop = 0; hop < NODES; hop++)
        for (int delay = hop; delay < hop + 3; delay++)
          core_reset_during_read(hop, delay);
      ring_check_scratch();

      // a last search with fresh registers
      for (int hop = 0; hop < NODES; hop++)
        ring_write_scratch(hop);
      search = new_search("core reset final", 9);
      make_queries(search, 0);
      sets = {mixed_set('h56_0000), mixed_set('h56_0400)};
      run_search(search, sets, 1'b1, 1'b0, 1'b0);
      ring_check_scratch();
    endtask

    // Ring reset alone while a write is on its way; delay in ring_clk cycles
    // from the data word to the reset. The ring domain leaves reset at the
    // second edge after release, and a request is sent at the next one. With
    // early set, a request offered at the first two edges must be dropped.
    task ring_reset_during_write(int hop, int address, int delay, bit early);
      logic [15:0] previous = scratch[hop][scratch_slot(hop, address)];
      logic [15:0] written  = 16'(data_rng.range(1, 16'hFFFF));
      logic [15:0] value;
      ring_packet_t reply;

      ring_send(KIND_WRITE, hop, address, written);
      repeat (delay) @(posedge vif.ring_clk);
      #1.3;
      vif.ring_rst_n = 1'b0;
      ring_due   = 0;
      ring_replies.delete();
      vif.ring_in_valid <= 1'b0;
      repeat (4) @(posedge vif.ring_clk);
      #1.7;

      vif.ring_rst_n = 1'b1;
      if (early) begin
        vif.ring_in_data  <= header(KIND_WRITE, hop, address);
        vif.ring_in_valid <= 1'b1;
        @(posedge vif.ring_clk);
        vif.ring_in_data  <= 16'hDEAD;
        @(posedge vif.ring_clk);
        vif.ring_in_valid <= 1'b0;
        vif.ring_in_data  <= 16'h0000;
        @(posedge vif.ring_clk);
      end else begin
        repeat (2) @(posedge vif.ring_clk);
      end

      // request in the first cycle after the ring domain leaves reset
      ring_due = 1;
      ring_count[hop]++;
      vif.ring_in_data  <= header(KIND_READ, hop, address);
      vif.ring_in_valid <= 1'b1;
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= 16'h0000;
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b0;
      ring_wait("read in the first cycle after ring reset", reply);
      ring_check(reply, KIND_REPLY, address, 16'h0000, 1'b0, "read in the first cycle after ring reset");
      value = reply.data;
      if (value !== previous && value !== written)
        fail($sformatf("node %0d register %02h reads %04h after the ring reset, expected %04h or %04h",
                       hop, address, value, previous, written));
      scratch[hop][scratch_slot(hop, address)] = value;
      ring_quiet(40);
      ring_read_expect(hop, address, value);
      ring_write(hop, address, 16'(data_rng.range(1, 16'hFFFF)));
      ring_quiet(40);
      ring_read_expect(hop, address, scratch[hop][scratch_slot(hop, address)]);
    endtask

    task test_ring_reset();
      reference search = new_search("ring reset", MAX_QUERIES);
      block_set sets [$];

      make_queries(search, 5);
      new_full_base();
      sets = {full_read_set('h60_0000), full_read_set('h60_0100), full_read_set('h60_0200)};
      clear_marks();
      start_search(search, sets);
      push_queries(search, 1'b1);
      push_sets(sets, 1'b0, 1'b1, 1'b0);
      push_end();
      wait_mark(MARK_BATCH);

      ring_parity(1'b1);
      ring_reset_during_write(2, REG_SCRATCH, 1, 1'b0);
      ring_parity(1'b0);
      ring_reset_during_write(0, REG_SCRATCH_C, 9, 1'b1);
      ring_parity(1'b1);
      ring_reset_during_write(4, REG_SCRATCH2, 5, 1'b0);
      ring_check_scratch();
      if (search.done)
        fail("ring reset: the search ended before the ring traffic");
      wait_search(search);
    endtask

    //---- Tests: register ring ----

    task test_ring();
      reference    search;
      block_set    sets [$];
      block_set    s;
      ring_packet_t reply;
      logic [15:0] value;
      int          lines [LANES];
      int          unknown [4] = '{'h08, 'h09, 'h7F, 'hFF};

      // reset values and scratch registers
      for (int hop = 0; hop < NODES; hop++)
        for (int address = 0; address < ((hop == 0) ? CLUSTER_REGS : LANE_REGS); address++)
          ring_read_expect(hop, address, fixed_value(hop, address));
      for (int hop = 0; hop < NODES; hop++) begin
        ring_write_scratch(hop);
        if (hop != 0)
          ring_write(hop, REG_SCRATCH2, 16'(data_rng.range(1, 16'hFFFF)));
      end
      ring_check_scratch();

      // writes to read-only registers are answered and ignored
      for (int hop = 0; hop < NODES; hop++)
        for (int address = 0; address < ((hop == 0) ? CLUSTER_REGS : LANE_REGS); address++)
          if (!writable(hop, address))
            ring_write(hop, address, 16'(data_rng.range(1, 16'hFFFF)));
      for (int hop = 0; hop < NODES; hop++)
        for (int address = 0; address < ((hop == 0) ? CLUSTER_REGS : LANE_REGS); address++)
          ring_read_expect(hop, address, fixed_value(hop, address));

      // addresses outside the maps
      for (int hop = 0; hop < NODES; hop++)
        for (int i = 0; i < 4; i++) begin
          int address = (hop == 0 && i == 0) ? CLUSTER_REGS : unknown[i];
          ring_expect_error(KIND_READ, hop, address, 16'h0000);
          ring_expect_error(KIND_WRITE, hop, address, 16'h5555);
        end
      ring_check_scratch();

      // writes to unmapped addresses one bit away from a scratch register
      for (int hop = 0; hop < NODES; hop++)
        for (int i = 0; i < 6; i++) begin
          int target  = (hop == 0) ? REG_SCRATCH_C : (i == 5) ? REG_SCRATCH2 : REG_SCRATCH;
          int address = target ^ (1 << ((hop == 0) ? i + 2 : (i == 5) ? 7 : i + 3));
          ring_expect_error(KIND_WRITE, hop, address, 16'(data_rng.range(1, 16'hFFFF)));
          ring_read_expect(hop, target, scratch[hop][scratch_slot(hop, target)]);
        end

      // requests past the last node, and replies, pass unchanged but for the hop
      for (int hop = NODES; hop < 8; hop++)
        for (int kind = KIND_READ; kind <= KIND_WRITE; kind++) begin
          logic [15:0] data = 16'(data_rng.range(0, 16'hFFFF));
          ring_request(kind, hop, 'h03, data, reply);
          if (reply.header !== header(kind, hop - NODES, 'h03) || reply.data !== data)
            fail($sformatf("request with hop %0d came back as %04h %04h", hop, reply.header, reply.data));
        end
      for (int kind = KIND_REPLY; kind <= KIND_ERROR; kind++) begin
        ring_request(kind, kind + 1, 'h5C, 16'hBEEF, reply);
        if (reply.header !== header(kind, kind + 1, 'h5C) || reply.data !== 16'hBEEF)
          fail($sformatf("reply packet changed on the ring: %04h %04h", reply.header, reply.data));
      end
      ring_check_scratch();

      // a header with no data word is dropped, and the next word is a header
      @(posedge vif.ring_clk);
      vif.ring_in_data  <= header(KIND_WRITE, 1, REG_SCRATCH);
      vif.ring_in_valid <= 1'b1;
      @(posedge vif.ring_clk);
      vif.ring_in_valid <= 1'b0;
      vif.ring_in_data  <= 16'h0000;
      repeat (3) @(posedge vif.ring_clk);
      ring_check_scratch();

      // counters of a search with at most 16 lines a query, held in output
      search = new_search("ring counters", 3);
      make_queries(search, 0);
      s = random_set('h70_0000, -128, 127);
      s.field[0] = '{5, 0};
      s.field[1] = '{0, 3};
      s.field[2] = '{0, 0};
      s.field[3] = '{4, 0};
      sets = {s};
      s = random_set('h70_0100, -128, 127);
      s.sent     = '{0, 0, 1, 0};
      s.field[2] = '{0, 2};
      sets.push_back(s);
      lines = '{5, 3, 2, 4};

      clear_marks();
      start_search(search, sets);
      push_query_range(search, 0, 1, 1'b1);
      while (query_queue.size() > 0 || vif.query_tvalid)
        @(posedge vif.clk);
      repeat (10) @(posedge vif.clk);
      ring_read_expect(0, 1, 16'h0008);
      ready_block = 1'b1;
      push_query_range(search, 2, 2, 1'b1);
      push_sets(sets, 1'b0, 1'b0, 1'b0);
      push_end();
      while (vof.result_tvalid !== 1'b1) begin
        @(posedge vif.clk);
        if (vif.cycle > watchdog_limit)
          fail("ring: no result beat");
      end
      ring_read_expect(0, 1, 16'h008F);
      ring_check_counters(lines);
      ring_check_scratch();
      ready_block = 1'b0;
      wait_search(search);

      // the counters keep their values after the search
      ring_check_counters(lines);
    endtask

    // Counters of the three-query search of test_ring: every line enters its
    // list and none drops.
    task ring_check_counters(int lines [LANES]);
      ring_read_expect(0, 2, 16'h0002);
      ring_read_expect(0, 4, 16'(14 * 3));
      for (int j = 0; j < LANES; j++) begin
        ring_read_expect(j + 1, 1, 16'h0006);
        ring_read_expect(j + 1, 2, 16'(lines[j] * 3));
        ring_read_expect(j + 1, 3, 16'h0000);
      end
    endtask

    //---- Progress ----

    // With +verbose, read the progress registers every 2000 cycles.
    task report_progress();
      logic [15:0] status;
      logic [15:0] sets_started;
      logic [15:0] passes;
      logic [15:0] finished;
      logic [15:0] dropped;
      forever begin
        repeat (2000) @(posedge vif.clk);
        ring_read(0, 1, status);
        ring_read(0, 2, sets_started);
        $display("cycle %0d: status %04h sets %0d fill queue %0d", vif.cycle, status, sets_started, fill_queue.size());
        for (int hop = 1; hop < NODES; hop++) begin
          ring_read(hop, 1, passes);
          ring_read(hop, 2, finished);
          ring_read(hop, 3, dropped);
          $display("  lane %0d: passes %0d finished %0d dropped %0d", hop - 1, passes, finished, dropped);
        end
      end
    endtask

    //---- Run ----

    task run();
      test_name       = "";
      seed            = 1;
      period_ns       = 1.0;
      vif.cycle           = 0;
      watchdog_limit  = 150000;
      judge_core      = 1'b0;
      judge_ring      = 1'b0;
      failed          = 1'b0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("period_ns=%f", period_ns));
      if (period_ns <= 0.0)
        period_ns = 1.0;
      ring_offset_ns = vse_bench_pkg::ring_offset_ns(seed);
      data_rng  = new(longint'(seed));
      gap_rng   = new(longint'(seed) + 1000);
      ready_rng = new(longint'(seed) + 2000);

      vif.rst_n             = 1'b0;
      vif.ring_rst_n        = 1'b0;
      vif.fill_tdata        = '0;
      vif.fill_tvalid       = 1'b0;
      vif.fill_tlast        = 1'b0;
      vif.fill_tdest        = '0;
      vif.fill_tuser        = 1'b0;
      vif.query_tdata       = '0;
      vif.query_tvalid      = 1'b0;
      vif.query_tlast       = 1'b0;
      vif.query_tuser       = 1'b0;
      vif.result_tready     = 1'b0;
      vif.ring_in_data      = '0;
      vif.ring_in_valid     = 1'b0;
      vif.scan_en           = 1'b0;
      vif.scan_in           = '0;
      fill_gap_percent  = 0;
      fill_gap_max      = 1;
      fill_wait         = 0;
      query_gap_percent = 0;
      query_gap_max     = 1;
      query_wait        = 0;
      query_corrupt     = 1'b0;
      batch_closed      = 1'b0;
      eos_taken         = 1'b0;
      expect_index      = 0;
      ready_percent     = 100;
      ready_hold        = 0;
      ready_block       = 1'b0;
      hold_first        = 0;
      hold_index        = 0;
      last_known        = 1'b0;
      last_valid        = 1'b0;
      last_ready        = 1'b0;
      last_data         = '0;
      last_last         = 1'b0;
      ring_due          = 0;
      ring_half         = 1'b0;
      ring_header       = '0;
      core_fall         = 0.0;
      core_rise         = 0.0;
      accept_close      = 0;
      held_last         = 0;
      accept_open       = 1'b0;
      for (int hop = 0; hop < NODES; hop++)
        ring_count[hop] = 0;
      clear_scratch();
      clear_marks();

      $display("test %s seed %0d period %.3f ns ring offset %.3f ns", test_name, seed, period_ns, ring_offset_ns);
      fork
        watchdog();
        fill_source();
        query_source();
        result_sink();
        ring_monitor();
      join_none
      reset_both();
      if (verbose && test_name != "ring" && test_name != "ring_reset" && test_name != "core_reset")
        fork
          report_progress();
        join_none

      case (test_name)
        "workload":   test_workload();
        "drop":       test_drop();
        "random":     test_random();
        "burst":      test_burst();
        "short":      test_short();
        "scales": begin
          test_scales();
          test_reuse();
        end
        "onequery":   test_onequery();
        "fillorder":  test_fillorder();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "ring":       test_ring();
        default:      fail($sformatf("unknown test '%s'", test_name));
      endcase

      repeat (200) @(posedge vif.clk);
      if (expect_refs.size() != 0)
        fail("searches left without results");
      if (ring_due != 0 || ring_replies.size() != 0)
        fail("ring replies left over");
      $display("FIGURE cycles %0d", vif.cycle);
      if (!failed)
        $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
