// Malachite-DPB testbench

`timescale 1ns / 1ps

module dpb_tb;
  import dpb_model::*;
  import dpb_traffic::*;

  localparam real DRIVE_DELAY = 0.05;
  localparam real MCLK_PERIOD = 1.25;
  localparam real APB_PERIOD = 5.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam int ERROR_LIMIT = 25;
  localparam int WAKE_LIMIT = 40;
  localparam int SLOT_WAIT_LIMIT = 1;
  localparam int MB_CYCLE_LIMIT = 240;
  localparam int WRITE_ROW_OPENS_PER_8 = 3;
  localparam int GROUPED_ROW_OPENS_PER_16 = 3;

  // clocks, resets and test controls
  real         pclk_period = 1.0;
  logic        pclk = 0;
  logic        mclk = 0;
  logic        apb_clk = 0;
  logic        scan_clk = 0;
  logic        pclk_rst_n = 1;
  logic        mclk_rst_n = 1;
  logic        apb_rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [dpb_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [dpb_pkg::SCAN_CHAINS-1:0] scan_out;

  // north ports
  logic         ref_req_valid = 0;
  logic         ref_req_ready;
  logic [63:0]  ref_req_data = '0;
  logic         ref_rsp_valid;
  logic         ref_rsp_ready = 0;
  logic [255:0] ref_rsp_data;
  logic         ref_rsp_last;
  logic [7:0]   ref_rsp_id;
  logic         rec_valid = 0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic [3:0]   rec_slot = '0;
  logic [7:0]   rec_mb_x = '0;
  logic [7:0]   rec_mb_y = '0;
  logic         rec_kind = 0;
  logic         rec_last = 0;
  logic         ngb_req_valid = 0;
  logic         ngb_req_ready;
  logic [7:0]   ngb_req_column = '0;
  logic         ngb_rsp_valid;
  logic         ngb_rsp_ready = 0;
  logic [319:0] ngb_rsp_data;
  logic         dbk_wr_valid = 0;
  logic         dbk_wr_ready;
  logic [7:0]   dbk_wr_column = '0;
  logic [239:0] dbk_wr_data = '0;
  logic         dbk_wr_last = 0;
  logic         dbk_rd_valid = 0;
  logic         dbk_rd_ready;
  logic [7:0]   dbk_rd_column = '0;
  logic         dbk_rsp_valid;
  logic         dbk_rsp_ready = 0;
  logic [239:0] dbk_rsp_data;
  logic         dbk_rsp_last;

  // AXI4
  logic         axi_awvalid;
  logic         axi_awready;
  logic [4:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // APB
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  dpb dut (.*);

  dpb_axi_memory u_memory (
    .clk     (mclk),
    .rst_n   (mclk_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // The APB master follows the clock of the block's APB domain
  bit   apb_master_on_scan = 0;
  logic apb_master_clk;

  assign apb_master_clk = apb_master_on_scan ? scan_clk : apb_clk;

  dpb_apb_master u_apb (
    .clk     (apb_master_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Assert every reset with an edge, so that asynchronous reset flops act at once
  initial begin
    #0.02;
    pclk_rst_n = 0;
    mclk_rst_n = 0;
    apb_rst_n = 0;
  end

  // Clocks at mutually odd phases
  initial begin
    void'($value$plusargs("period_ns=%f", pclk_period));
    #0.137;
    forever begin
      pclk = 1;
      #(pclk_period / 2);
      pclk = 0;
      #(pclk_period / 2);
    end
  end

  initial begin
    #0.291;
    forever begin
      mclk = 1;
      #(MCLK_PERIOD / 2);
      mclk = 0;
      #(MCLK_PERIOD / 2);
    end
  end

  // The test-mode phase stops apb_clk and scan_clk low and gives scan_clk
  // pulses of its own while scan_clock_on is clear
  bit apb_clock_on = 1;
  bit scan_clock_on = 1;

  initial begin
    #1.113;
    forever begin
      if (apb_clock_on) begin
        apb_clk = 1;
      end
      #(APB_PERIOD / 2);
      apb_clk = 0;
      #(APB_PERIOD / 2);
    end
  end

  initial begin
    #2.371;
    forever begin
      if (scan_clock_on) begin
        scan_clk = 1;
      end
      #(SCAN_PERIOD / 2);
      if (scan_clock_on) begin
        scan_clk = 0;
      end
      #(SCAN_PERIOD / 2);
    end
  end

  // Bench state

  dpb_reference model;
  north_traffic traffic;
  string        test_name;
  int           errors;
  longint       pclk_cycle;
  longint       mclk_cycle;
  longint       apb_cycle;

  int north_valid_percent = 100;
  int north_ready_percent = 100;

  typedef struct {
    bit [319:0] data;
    bit         check;
    int         column;
    int         tag;
  } ngb_expect_t;

  typedef struct {
    bit [239:0] data [4];
    bit         check;
    int         column;
    int         tag;
  } dbk_expect_t;

  ngb_expect_t  ngb_expected [$];
  dbk_expect_t  dbk_expected [$];
  int           dbk_beat_index;
  bit           north_restart;

  // macroblock under reception
  bit [255:0] rec_beats [$];
  int         rec_beat_index;
  rec_item_t  rec_first;

  // deblock write under reception
  bit [239:0] dbk_beats [4];
  int         dbk_wr_index;
  longint     dbk_wr_start;
  int         dbk_wr_column_held;

  // macroblocks queued so far
  int     mb_pushed;

  // slot writes in flight to pclk
  bit           slot_in_flight [16];
  slot_config_t slot_next [16];

  // hit and queueing statistics
  int     probe_count;
  int     hit_count;
  int     hit_worst;
  int     hit_sum;
  int     queue_count;
  longint queue_sum;
  int     queue_worst;
  int     request_count;
  int     beat_count;
  bit     error_lines [bit [31:0]];

  // fill completion to first response beat
  longint fill_done_cycle [bit [31:0]];
  longint last_response_end;
  int     wake_count;
  int     wake_worst;

  // collision statistics
  longint last_rec_end_cycle;
  int     last_rec_end_column;
  longint last_dbk_end_cycle;
  int     last_dbk_end_column;
  int     ngb_same_edge;
  int     ngb_adjacent;
  int     dbk_same_edge;
  int     dbk_adjacent;
  int     dbk_blocked_reads;
  longint last_ngb_cycle [int];
  longint last_dbk_read_cycle [int];

  // reset bookkeeping
  int     pclk_release_edges;
  int     mclk_release_edges;
  int     apb_release_edges;
  int     pclk_low_edges;
  int     mclk_low_edges;
  int     apb_low_edges;
  bit     irq_check;
  int     irq_mismatch_edges;
  bit     read_burst_error;
  int     run_tags [$];
  bit [39:0] maybe_tiles [$];
  bit     drain_check;
  int     drain_mark;
  bit     replays_allowed;
  bit [511:0] known_tiles [bit [39:0]][$];
  bit [39:0] unmatched_tiles [$];

  // write records waiting for their macroblock's last beat
  write_record_t held_writes [$];
  longint held_since [$];
  bit     written_tiles [bit [39:0]];

  // previous-edge response values
  bit         ref_rsp_waiting;
  logic [264:0] ref_rsp_held;
  bit         ngb_rsp_waiting;
  logic [319:0] ngb_rsp_held;
  bit         dbk_rsp_waiting;
  logic [240:0] dbk_rsp_held;

  function automatic void fail(string message);
    $error("%s", message);
    errors++;
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_apb.errors;
  endfunction

  // Reference response finished
  function automatic void response_done(ref_expectation head);
    int latency;
    bit error_line;
    latency = int'(head.first_valid_cycle - head.accept_cycle) - 1;
    request_count++;
    beat_count += head.request.height;
    if (head.probe && !head.waited) begin
      error_line = 0;
      for (int j = 0; j < head.request.height; j++) begin
        for (int i = 0; i < head.request.width; i++) begin
          if (error_lines.exists(head.lines[0][j][i])) begin
            error_line = 1;
          end
        end
      end
      probe_count++;
      if (!error_line) begin
        hit_count++;
        hit_sum += latency;
        if (latency > hit_worst) begin
          hit_worst = latency;
        end
        if (latency > 8) begin
          fail($sformatf("hit latency %0d cycles for request id %02h accepted at pclk cycle %0d, limit 8",
                         latency, head.request.id, head.accept_cycle));
        end
      end
    end else if (head.waited) begin
      queue_count++;
      queue_sum += latency;
      if (latency > queue_worst) begin
        queue_worst = latency;
      end
    end
    traffic.mb_complete(head.tag, pclk_cycle);
  endfunction

  // Time from the last fill that a response at the head waited for to its
  // first beat. Once the line is in the cache the request is a hit, so the
  // bound is the hit limit of 8 cycles plus the fill's crossing to pclk and
  // its eight word writes, with margin (WAKE_LIMIT).
  function automatic void check_wake(ref_expectation head);
    longint last_fill;
    int latency;
    last_fill = -1;
    for (int a = 0; a < head.alternatives; a++) begin
      for (int j = 0; j < head.request.height; j++) begin
        for (int i = 0; i < head.request.width; i++) begin
          bit [31:0] line;
          line = head.lines[a][j][i];
          if (fill_done_cycle.exists(line) && fill_done_cycle[line] > head.accept_cycle
              && fill_done_cycle[line] > last_fill) begin
            last_fill = fill_done_cycle[line];
          end
        end
      end
    end
    if (last_fill < 0 || last_response_end >= last_fill) begin
      return;
    end
    latency = int'(head.first_valid_cycle - last_fill);
    wake_count++;
    if (latency > wake_worst) begin
      wake_worst = latency;
    end
    if (latency > WAKE_LIMIT) begin
      fail($sformatf("request id %02h: first beat %0d pclk cycles after its last fill completed, limit %0d",
                     head.request.id, latency, WAKE_LIMIT));
    end
  endfunction

  // After a reset, a write may repeat a tile already written or carry a
  // tile of a cut macroblock; only data that some macroblock produced passes
  function automatic bit known_tile(bit [39:0] address, bit [511:0] data);
    if (!known_tiles.exists(address)) begin
      return 0;
    end
    foreach (known_tiles[address][k]) begin
      if (known_tiles[address][k] == data) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void match_writes();
    while (u_memory.write_log.size() > 0) begin
      held_writes.push_back(u_memory.write_log.pop_front());
      held_since.push_back(pclk_cycle);
    end
    for (int k = 0; k < held_writes.size(); k++) begin
      write_record_t record;
      string message;
      record = held_writes[k];
      if (model.pending_tiles.exists(record.address[39:6])
          && !(replays_allowed && model.pending_tiles[record.address[39:6]][0] != record.data
               && known_tile(record.address, record.data))) begin
        if (!model.tile_written(record.address, record.data, message)) begin
          fail(message);
        end
        written_tiles[record.address] = 1;
        if (record.resp != 2'b00) begin
          model.tile_failed(record.address, u_memory.store.read_tile(record.address));
        end else begin
          known_tiles[record.address].push_back(record.data);
        end
        held_writes.delete(k);
        held_since.delete(k);
        k--;
      end else if (replays_allowed && known_tile(record.address, record.data)) begin
        unmatched_tiles.push_back(record.address);
        written_tiles[record.address] = 1;
        held_writes.delete(k);
        held_since.delete(k);
        k--;
      end else if (pclk_cycle - held_since[k] > 4000) begin
        fail($sformatf("tile write to %010h that no accepted macroblock explains", record.address));
        held_writes.delete(k);
        held_since.delete(k);
        k--;
      end
    end
    while (u_memory.read_log.size() > 0) begin
      read_record_t record;
      record = u_memory.read_log.pop_front();
      fill_done_cycle[record.address[39:8]] = pclk_cycle;
      if (record.error) begin
        error_lines[record.address[39:8]] = 1;
      end
    end
  endfunction

  // Give the address check every slot entry the block may use
  always @(posedge pclk) begin
    for (int s = 0; s < 16; s++) begin
      u_memory.note_slot(s, model.slots[s]);
      if (slot_in_flight[s]) begin
        u_memory.note_slot(s, slot_next[s]);
      end
    end
  end

  // North ports: handshakes, checks and drivers, once per pclk edge. A test
  // phase that drives the ports itself sets north_manual.

  bit north_manual = 0;

  always @(posedge pclk) begin
    if (north_manual) begin
      pclk_cycle++;
    end else begin
      north_edge();
    end
  end

  task automatic north_edge();
    bit ref_req_fire;
    bit ref_rsp_fire;
    bit rec_fire;
    bit ngb_req_fire;
    bit ngb_rsp_fire;
    bit dbk_wr_fire;
    bit dbk_rd_fire;
    bit dbk_rsp_fire;
    bit any_ready;
    pclk_cycle++;

    // Check that a domain in reset accepts nothing, from the second edge
    // that sees the reset pin low, since the first one still carries the
    // registered ready of the cycle before
    if (pclk_rst_n) begin
      pclk_low_edges = 0;
      if (pclk_release_edges < 1000) begin
        pclk_release_edges++;
      end
    end else begin
      pclk_release_edges = 0;
      pclk_low_edges++;
    end
    any_ready = ref_req_ready === 1'b1 || ref_rsp_valid === 1'b1 || rec_ready === 1'b1 || ngb_req_ready === 1'b1
                || ngb_rsp_valid === 1'b1 || dbk_wr_ready === 1'b1 || dbk_rd_ready === 1'b1 || dbk_rsp_valid === 1'b1;
    if (!test_mode && (pclk_low_edges >= 2 || (pclk_rst_n && pclk_release_edges <= 2)) && any_ready) begin
      fail($sformatf("pclk port ready or valid high at pclk cycle %0d, %0d edges after pclk_rst_n rose (0: still low)",
                     pclk_cycle, pclk_release_edges));
    end
    if (drain_check) begin
      if (u_memory.older_transfers(drain_mark) == 0) begin
        drain_check = 0;
      end else if (ref_req_ready === 1'b1 || rec_ready === 1'b1) begin
        fail($sformatf("pclk ready high at cycle %0d while %0d AXI transfers from before the pclk reset are open",
                       pclk_cycle, u_memory.older_transfers(drain_mark)));
        drain_check = 0;
      end
    end

    ref_req_fire = ref_req_valid && ref_req_ready === 1'b1;
    ref_rsp_fire = ref_rsp_valid === 1'b1 && ref_rsp_ready;
    rec_fire = rec_valid && rec_ready === 1'b1;
    ngb_req_fire = ngb_req_valid && ngb_req_ready === 1'b1;
    ngb_rsp_fire = ngb_rsp_valid === 1'b1 && ngb_rsp_ready;
    dbk_wr_fire = dbk_wr_valid && dbk_wr_ready === 1'b1;
    dbk_rd_fire = dbk_rd_valid && dbk_rd_ready === 1'b1;
    dbk_rsp_fire = dbk_rsp_valid === 1'b1 && dbk_rsp_ready;

    // Check responses held while waiting for ready
    if (ref_rsp_waiting && (ref_rsp_valid !== 1'b1 || {ref_rsp_data, ref_rsp_last, ref_rsp_id} !== ref_rsp_held)) begin
      fail($sformatf("reference response changed before ref_rsp_ready at pclk cycle %0d: valid %b, %067h then %067h",
                     pclk_cycle, ref_rsp_valid, ref_rsp_held, {ref_rsp_data, ref_rsp_last, ref_rsp_id}));
    end
    if (ngb_rsp_waiting && (ngb_rsp_valid !== 1'b1 || ngb_rsp_data !== ngb_rsp_held)) begin
      fail($sformatf("intra response changed before ngb_rsp_ready at pclk cycle %0d: valid %b, %080h then %080h", pclk_cycle,
                     ngb_rsp_valid, ngb_rsp_held, ngb_rsp_data));
    end
    if (dbk_rsp_waiting && (dbk_rsp_valid !== 1'b1 || {dbk_rsp_data, dbk_rsp_last} !== dbk_rsp_held)) begin
      fail($sformatf("deblock response changed before dbk_rsp_ready at pclk cycle %0d: valid %b, %061h then %061h",
                     pclk_cycle, dbk_rsp_valid, dbk_rsp_held, {dbk_rsp_data, dbk_rsp_last}));
    end
    // Hold a response only from an edge with pclk_rst_n high. Registers
    // power up at random in gate-level runs, so a response may show before
    // the reset has reached them.
    ref_rsp_waiting = pclk_rst_n && ref_rsp_valid === 1'b1 && !ref_rsp_ready;
    ref_rsp_held = {ref_rsp_data, ref_rsp_last, ref_rsp_id};
    ngb_rsp_waiting = pclk_rst_n && ngb_rsp_valid === 1'b1 && !ngb_rsp_ready;
    ngb_rsp_held = ngb_rsp_data;
    dbk_rsp_waiting = pclk_rst_n && dbk_rsp_valid === 1'b1 && !dbk_rsp_ready;
    dbk_rsp_held = {dbk_rsp_data, dbk_rsp_last};

    // Note the first valid of the oldest response
    if (ref_rsp_valid === 1'b1 && model.outstanding.size() > 0 && model.outstanding[0].beats_seen == 0
        && model.outstanding[0].first_valid_cycle < 0) begin
      model.outstanding[0].first_valid_cycle = pclk_cycle;
      check_wake(model.outstanding[0]);
    end

    // Check reference response beats
    if (ref_rsp_fire) begin
      ref_expectation head;
      string message;
      head = model.outstanding.size() > 0 ? model.outstanding[0] : null;
      if (!model.check_beat(ref_rsp_data, ref_rsp_last, ref_rsp_id, message)) begin
        fail($sformatf("pclk cycle %0d: %s", pclk_cycle, message));
      end
      if (head != null && ref_rsp_last) begin
        response_done(head);
        last_response_end = pclk_cycle;
      end
    end

    // Check intra responses
    if (ngb_rsp_fire) begin
      if (ngb_expected.size() == 0) begin
        fail($sformatf("intra response with no read outstanding at pclk cycle %0d", pclk_cycle));
      end else begin
        ngb_expect_t expected;
        expected = ngb_expected.pop_front();
        if (expected.check && ngb_rsp_data !== expected.data) begin
          fail($sformatf("pclk cycle %0d: intra row of column %0d: got %080h expected %080h", pclk_cycle,
                         expected.column, ngb_rsp_data, expected.data));
        end
        traffic.mb_complete(expected.tag, pclk_cycle);
      end
    end

    // Check deblock responses
    if (dbk_rsp_fire) begin
      if (dbk_expected.size() == 0) begin
        fail($sformatf("deblock response with no read outstanding at pclk cycle %0d", pclk_cycle));
      end else begin
        if (dbk_rsp_last !== (dbk_beat_index == 3)) begin
          fail($sformatf("pclk cycle %0d: dbk_rsp_last %0b on beat %0d", pclk_cycle, dbk_rsp_last, dbk_beat_index));
        end
        if (dbk_expected[0].check && dbk_rsp_data !== dbk_expected[0].data[dbk_beat_index]) begin
          fail($sformatf("pclk cycle %0d: deblock column %0d beat %0d: got %060h expected %060h", pclk_cycle,
                         dbk_expected[0].column, dbk_beat_index, dbk_rsp_data, dbk_expected[0].data[dbk_beat_index]));
        end
        if (dbk_beat_index == 3 || dbk_rsp_last === 1'b1) begin
          traffic.mb_complete(dbk_expected[0].tag, pclk_cycle);
          void'(dbk_expected.pop_front());
          dbk_beat_index = 0;
        end else begin
          dbk_beat_index++;
        end
      end
    end

    // Accept a reference request before this edge's macroblock events
    if (ref_req_fire) begin
      ref_item_t item;
      ref_expectation expectation;
      item = traffic.ref_queue.pop_front();
      expectation = model.accept_request(item.request, pclk_cycle, item.probe, slot_in_flight[item.request.slot],
                                         slot_next[item.request.slot]);
      expectation.tag = item.tag;
    end

    // Accept a macroblock beat
    if (rec_fire) begin
      rec_item_t item;
      item = traffic.rec_queue.pop_front();
      if (rec_beat_index == 0) begin
        model.macroblock_start(item.slot, item.mb_x, item.mb_y);
        rec_beats.delete();
        rec_first = item;
      end
      rec_beats.push_back(item.data);
      rec_beat_index++;
      if (item.last) begin
        model.macroblock_end(rec_first.slot, rec_first.mb_x, rec_first.mb_y, rec_beats);
        rec_beat_index = 0;
        last_rec_end_cycle = pclk_cycle;
        last_rec_end_column = item.mb_x;
        if (last_ngb_cycle.exists(item.mb_x) && pclk_cycle - last_ngb_cycle[item.mb_x] inside {[1:2]}) begin
          ngb_adjacent++;
        end
      end
      traffic.mb_complete(item.tag, pclk_cycle);
    end

    // Accept a deblock write beat
    if (dbk_wr_fire) begin
      dbk_item_t item;
      item = traffic.dbk_wr_queue.pop_front();
      if (dbk_wr_index == 0) begin
        dbk_wr_start = pclk_cycle;
        dbk_wr_column_held = item.column;
      end
      dbk_beats[dbk_wr_index] = item.data;
      dbk_wr_index++;
      if (item.last) begin
        model.deblock_write(item.column, dbk_beats);
        dbk_wr_index = 0;
        last_dbk_end_cycle = pclk_cycle;
        last_dbk_end_column = item.column;
        if (last_dbk_read_cycle.exists(item.column) && pclk_cycle - last_dbk_read_cycle[item.column] inside {[1:2]}) begin
          dbk_adjacent++;
        end
      end
      traffic.mb_complete(item.tag, pclk_cycle);
    end

    // Accept an intra read after this edge's last macroblock beat
    if (ngb_req_fire) begin
      column_item_t item;
      ngb_expect_t expected;
      item = traffic.ngb_queue.pop_front();
      expected.data = model.intra_read(item.column, expected.check);
      last_ngb_cycle[item.column] = pclk_cycle;
      expected.column = item.column;
      expected.tag = item.tag;
      ngb_expected.push_back(expected);
      if (item.column == last_rec_end_column) begin
        if (last_rec_end_cycle == pclk_cycle) begin
          ngb_same_edge++;
        end else if (pclk_cycle - last_rec_end_cycle <= 2) begin
          ngb_adjacent++;
        end
      end
    end

    // Accept a deblock read after this edge's last write beat
    if (dbk_rd_fire) begin
      column_item_t item;
      dbk_expect_t expected;
      item = traffic.dbk_rd_queue.pop_front();
      if (dbk_wr_index != 0 && dbk_wr_start < pclk_cycle) begin
        fail($sformatf("pclk cycle %0d: deblock read accepted while the write of column %0d is between its beats",
                       pclk_cycle, dbk_wr_column_held));
      end
      for (int k = 0; k < 4; k++) begin
        expected.data[k] = model.deblock[item.column][k];
      end
      expected.check = model.deblock_valid[item.column];
      last_dbk_read_cycle[item.column] = pclk_cycle;
      expected.column = item.column;
      expected.tag = item.tag;
      dbk_expected.push_back(expected);
      if (item.column == last_dbk_end_column) begin
        if (last_dbk_end_cycle == pclk_cycle) begin
          dbk_same_edge++;
        end else if (pclk_cycle - last_dbk_end_cycle <= 2) begin
          dbk_adjacent++;
        end
      end
    end
    if (dbk_rd_valid && dbk_rd_ready !== 1'b1 && dbk_wr_index != 0) begin
      dbk_blocked_reads++;
    end

    match_writes();

    #(DRIVE_DELAY);

    // Drop every valid for one cycle after the test rewrote the queues
    if (north_restart) begin
      north_restart = 0;
      ref_req_valid = 0;
      rec_valid = 0;
      ngb_req_valid = 0;
      dbk_wr_valid = 0;
      dbk_rd_valid = 0;
    end else begin
      // Drive the reference request
      if (!(ref_req_valid && !ref_req_fire)) begin
        if (traffic.ref_queue.size() > 0 && traffic.ref_queue[0].not_before <= pclk_cycle && chance(north_valid_percent)) begin
          ref_req_valid = 1;
          ref_req_data = pack_request(traffic.ref_queue[0].request, traffic.ref_queue[0].reserved);
        end else begin
          ref_req_valid = 0;
          ref_req_data = {$urandom, $urandom};
        end
      end

      // Drive the macroblock beat
      if (!(rec_valid && !rec_fire)) begin
        if (traffic.rec_queue.size() > 0 && traffic.rec_queue[0].not_before <= pclk_cycle && chance(north_valid_percent)) begin
          rec_valid = 1;
          rec_data = traffic.rec_queue[0].data;
          rec_slot = traffic.rec_queue[0].slot;
          rec_mb_x = traffic.rec_queue[0].mb_x;
          rec_mb_y = traffic.rec_queue[0].mb_y;
          rec_kind = traffic.rec_queue[0].kind;
          rec_last = traffic.rec_queue[0].last;
        end else begin
          rec_valid = 0;
          rec_last = $urandom_range(1);
          rec_kind = $urandom_range(1);
        end
      end

      // Drive the intra read
      if (!(ngb_req_valid && !ngb_req_fire)) begin
        if (traffic.ngb_queue.size() > 0 && traffic.ngb_queue[0].not_before <= pclk_cycle && chance(north_valid_percent)
            && (!traffic.ngb_queue[0].align || (rec_valid && rec_last))) begin
          ngb_req_valid = 1;
          ngb_req_column = traffic.ngb_queue[0].column;
        end else begin
          ngb_req_valid = 0;
          ngb_req_column = 8'($urandom);
        end
      end

      // Drive the deblock write
      if (!(dbk_wr_valid && !dbk_wr_fire)) begin
        if (traffic.dbk_wr_queue.size() > 0 && traffic.dbk_wr_queue[0].not_before <= pclk_cycle && chance(north_valid_percent)) begin
          dbk_wr_valid = 1;
          dbk_wr_column = traffic.dbk_wr_queue[0].column;
          dbk_wr_data = traffic.dbk_wr_queue[0].data;
          dbk_wr_last = traffic.dbk_wr_queue[0].last;
        end else begin
          dbk_wr_valid = 0;
          dbk_wr_last = $urandom_range(1);
        end
      end

      // Drive the deblock read
      if (!(dbk_rd_valid && !dbk_rd_fire)) begin
        if (traffic.dbk_rd_queue.size() > 0 && traffic.dbk_rd_queue[0].not_before <= pclk_cycle && chance(north_valid_percent)
            && (!traffic.dbk_rd_queue[0].align || (dbk_wr_valid && dbk_wr_last))) begin
          dbk_rd_valid = 1;
          dbk_rd_column = traffic.dbk_rd_queue[0].column;
        end else begin
          dbk_rd_valid = 0;
          dbk_rd_column = 8'($urandom);
        end
      end
    end

    // Drive the response readies
    ref_rsp_ready = chance(north_ready_percent);
    ngb_rsp_ready = chance(north_ready_percent);
    dbk_rsp_ready = chance(north_ready_percent);
  endtask

  // Other domains: reset checks

  always @(posedge mclk) begin
    mclk_cycle++;
    if (mclk_rst_n) begin
      mclk_low_edges = 0;
      if (mclk_release_edges < 1000) begin
        mclk_release_edges++;
      end
    end else begin
      mclk_release_edges = 0;
      mclk_low_edges++;
    end
    if (!test_mode && (mclk_low_edges >= 2 || (mclk_rst_n && mclk_release_edges <= 2))
        && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_arvalid === 1'b1 || axi_rready === 1'b1 || axi_bready === 1'b1)) begin
      fail($sformatf("AXI valid or ready high at mclk cycle %0d, %0d edges after mclk_rst_n rose (0: still low)",
                     mclk_cycle, mclk_release_edges));
    end
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_rst_n) begin
      apb_low_edges = 0;
      if (apb_release_edges < 1000) begin
        apb_release_edges++;
      end
    end else begin
      apb_release_edges = 0;
      apb_low_edges++;
    end
    if (!test_mode && (apb_low_edges >= 2 || (apb_rst_n && apb_release_edges <= 2)) && apb_psel && apb_penable
        && apb_pready === 1'b1) begin
      fail($sformatf("APB pready high at apb_clk cycle %0d, %0d edges after apb_rst_n rose (0: still low, for %0d edges)",
                     apb_cycle, apb_release_edges, apb_low_edges));
    end
    if (apb_release_edges > 3 && apb_irq !== model.irq_line() && irq_check) begin
      irq_mismatch_edges++;
      if (irq_mismatch_edges > 12) begin
        fail($sformatf("apb_irq %0b for more than 12 apb_clk edges, IRQ_STATUS %02b IRQ_ENABLE %02b", apb_irq,
                       model.irq_status, model.irq_enable));
        irq_mismatch_edges = -100000;
      end
    end else if (irq_mismatch_edges > 0) begin
      irq_mismatch_edges = 0;
    end
  end

  // Count AXI error responses into the register model, one per burst
  always @(posedge mclk) begin
    if (!mclk_rst_n) begin
      read_burst_error = 0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          if (read_burst_error || axi_rresp != 2'b00) begin
            model.read_error();
          end
          read_burst_error = 0;
        end else if (axi_rresp != 2'b00) begin
          read_burst_error = 1;
        end
      end
      if (axi_bvalid && axi_bready === 1'b1 && axi_bresp != 2'b00) begin
        model.write_error();
      end
    end
  end

  // Test helpers

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Serve the tests' APB accesses one at a time
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } apb_request_t;

  typedef struct {
    bit [31:0] data;
    bit        error;
    int        waits;
  } apb_result_t;

  apb_request_t apb_requests [$];
  apb_result_t  apb_results [int];
  int           apb_issued;
  int           apb_completed;

  initial begin
    forever begin
      apb_request_t request;
      apb_result_t result;
      while (apb_requests.size() == 0) begin
        @(posedge apb_clk);
      end
      request = apb_requests.pop_front();
      u_apb.access(request.write, request.address, request.data, result.data, result.error, result.waits);
      apb_results[apb_completed] = result;
      apb_completed++;
    end
  end

  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit error, output int waits);
    int ticket;
    apb_request_t request;
    ticket = apb_issued;
    apb_issued++;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_requests.push_back(request);
    while (apb_completed <= ticket) begin
      @(posedge apb_clk);
    end
    read_data = apb_results[ticket].data;
    error = apb_results[ticket].error;
    waits = apb_results[ticket].waits;
    apb_results.delete(ticket);
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output int waits);
    bit [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error, waits);
    check_slave_error(address, error, "write");
    model.register_write(address, data);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    int waits;
    apb_transfer(0, address, '0, data, error, waits);
    check_slave_error(address, error, "read");
  endtask

  function automatic void check_slave_error(bit [11:0] address, bit error, string kind);
    if (error && model.register_mapped(address)) begin
      fail($sformatf("APB %s of %03h answered pslverr", kind, address));
    end
    if (!error && !model.register_mapped(address)) begin
      fail($sformatf("APB %s of unmapped %03h answered without pslverr", kind, address));
    end
  endfunction

  // Read a register whose value the model knows
  task automatic apb_check(bit [11:0] address);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== model.register_value(address)) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, model.register_value(address)));
    end
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail($sformatf("STATUS %08h: PCLK_READY and MCLK_READY not both set after %0d reads", status, polls));
        break;
      end
    end while (status[2:1] != 2'b11);
  endtask

  // Write one slot and wait for it to reach pclk
  task automatic program_slot(int slot, slot_config_t config_value);
    bit [31:0] status;
    int waits;
    int polls;
    apb_write(REG_SLOT + 12'(16 * slot), 32'(config_value.luma_base), waits);
    apb_write(REG_SLOT + 12'(16 * slot) + 12'h4, 32'(config_value.chroma_base), waits);
    apb_write(REG_SLOT + 12'(16 * slot) + 12'h8, 32'(config_value.pitch), waits);
    slot_next[slot] = config_value;
    slot_in_flight[slot] = 1;
    apb_write(REG_SLOT + 12'(16 * slot) + 12'hC, encode_format(config_value), waits);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 100) begin
        fail($sformatf("SLOT_BUSY still set %0d reads after the write of slot %0d", polls, slot));
        break;
      end
    end while (status[0]);
    model.commit_slot(slot, config_value);
    slot_in_flight[slot] = 0;
  endtask

  // Reset every domain and bring the block up
  task automatic start_block();
    int waits;
    pclk_rst_n = 0;
    mclk_rst_n = 0;
    apb_rst_n = 0;
    #43.7;
    apb_rst_n = 1;
    #2.9;
    mclk_rst_n = 1;
    #1.3;
    pclk_rst_n = 1;
    wait_ready();
    irq_check = 1;
    $display("[%0t] %s: block out of reset at pclk cycle %0d", $realtime, test_name, pclk_cycle);
  endtask

  function automatic bit north_idle();
    return traffic.ref_queue.size() == 0 && traffic.rec_queue.size() == 0 && traffic.ngb_queue.size() == 0 && traffic.dbk_rd_queue.size() == 0
           && traffic.dbk_wr_queue.size() == 0 && model.outstanding.size() == 0 && ngb_expected.size() == 0
           && dbk_expected.size() == 0;
  endfunction

  task automatic wait_north_idle(int limit);
    int cycles;
    cycles = 0;
    while (!north_idle()) begin
      @(posedge pclk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("north ports not idle after %0d pclk cycles: %0d requests queued, %0d responses outstanding, %0d beats queued",
                       limit, traffic.ref_queue.size(), model.outstanding.size(), traffic.rec_queue.size()));
        break;
      end
    end
  endtask

  // Wait until every tile write has reached memory
  task automatic wait_writes(int limit);
    int cycles;
    cycles = 0;
    while (model.pending_tile_count() != 0 || !u_memory.idle() || held_writes.size() != 0) begin
      @(posedge pclk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d tile writes still missing after %0d pclk cycles", model.pending_tile_count(), limit));
        break;
      end
    end
  endtask

  // Decode a run of macroblocks with a window of macroblocks in flight
  task automatic decode_run(int slot, int first_x, int last_x, int first_y, int last_y, int slot0, int slot1,
                            int mv0_x, int mv0_y, int mv1_x, int mv1_y, int window);
    int tag;
    tag = mb_pushed;
    for (int mb_y = first_y; mb_y <= last_y; mb_y++) begin
      for (int mb_x = first_x; mb_x <= last_x; mb_x++) begin
        int cycles;
        cycles = 0;
        while (tag - window >= 0 && !traffic.mb_done(tag - window)) begin
          @(posedge pclk);
          cycles++;
          if (cycles > 20000) begin
            fail($sformatf("macroblock %0d not finished after 20000 pclk cycles", tag - window));
            return;
          end
        end
        traffic.push_decode(tag, slot, mb_x, mb_y, slot0, slot1, mv0_x, mv0_y, mv1_x, mv1_y, 1);
        run_tags.push_back(tag);
        tag++;
        mb_pushed = tag;
        if (tag % 16 == 0) begin
          $display("[%0t] %s: macroblock %0d queued, %0d requests done, %0d errors", $realtime, test_name, tag,
                   request_count, total_errors());
        end
      end
    end
  endtask

  // Request, let it finish, and ask again while idle: the second one hits
  task automatic probe_hits(int count, int slot_a, int slot_b);
    for (int k = 0; k < count; k++) begin
      int slot;
      bit plane;
      int x;
      int y;
      int width;
      int height;
      slot_config_t config_value;
      slot = k % 2 ? slot_b : slot_a;
      config_value = model.slots[slot];
      plane = k % 3 == 2;
      width = 1 + $urandom_range(15);
      height = 1 + $urandom_range(12);
      x = $urandom_range(16 * config_value.width_mbs - 1) - 4;
      y = $urandom_range(plane_rows(config_value, plane) - 1) - 4;
      traffic.push_reference(slot, plane, x, y, width, height, 0, -1);
      wait_north_idle(5000);
      wait_pclk(3);
      traffic.push_reference(slot, plane, x, y, width, height, 1, -1);
      wait_north_idle(5000);
      wait_pclk(2);
    end
  endtask

  // Compare every tile written in this run with memory
  task automatic check_dram();
    int compared;
    compared = 0;
    foreach (written_tiles[address]) begin
      bit [511:0] seen;
      bit [511:0] expected;
      seen = u_memory.store.read_tile(address);
      expected = model.image.read_tile(address);
      compared++;
      if (seen !== expected) begin
        fail($sformatf("DRAM tile %010h holds %0128h, expected %0128h", address, seen, expected));
      end
    end
    $display("[%0t] %s: %0d written tiles compared with the model", $realtime, test_name, compared);
  endtask

  // Print figures and the verdict, then stop
  task automatic finish_test(string reason);
    if (hit_count > 0) begin
      $display("FIGURE hit_cycles %0d", hit_worst);
    end
    if (queue_count > 0) begin
      $display("FIGURE queue_cycles %0d", int'(queue_sum / queue_count));
      $display("FIGURE queue_max_cycles %0d", queue_worst);
    end
    $display("[%0t] %s: %0d requests, %0d beats, %0d hit probes (worst %0d), %0d queued (mean %0d, worst %0d)",
             $realtime, test_name, request_count, beat_count, hit_count, hit_worst, queue_count,
             queue_count > 0 ? int'(queue_sum / queue_count) : 0, queue_worst);
    $display("[%0t] %s: %0d responses timed from their last fill, worst %0d pclk cycles", $realtime, test_name,
             wake_count, wake_worst);
    $display("[%0t] %s: AXI %0d reads, %0d writes, %0d read errors, %0d write errors, %0d reads beside open writes",
             $realtime, test_name, u_memory.reads_accepted, u_memory.writes_accepted, u_memory.read_errors,
             u_memory.write_errors, u_memory.read_write_overlaps);
    $display("[%0t] %s: DRAM rows opened by %0d of %0d reads and %0d of %0d tile writes", $realtime, test_name,
             u_memory.read_row_opens, u_memory.read_bursts, u_memory.write_row_opens, u_memory.write_bursts);
    $display("[%0t] %s: address check decoded %0d fills and %0d tile writes against %0d slot entries", $realtime,
             test_name, u_memory.decoded_bursts[0], u_memory.decoded_bursts[1], u_memory.slot_entry_count);
    $display("[%0t] %s: fills: %s", $realtime, test_name, u_memory.group_summary(0));
    $display("[%0t] %s: tile writes: %s", $realtime, test_name, u_memory.group_summary(1));
    if (reason != "") begin
      fail(reason);
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, first failing check printed above", test_name, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop early once the errors pile up
  always @(posedge pclk) begin
    if (total_errors() > ERROR_LIMIT) begin
      finish_test("error limit reached");
    end
  end

  // Watchdog on simulated time
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    finish_test($sformatf("watchdog: run not finished after %0.1f us", limit_us));
  end

  // Test mode at the ports

  typedef logic [264:0] pclk_view_t;
  typedef logic [44:0]  mclk_view_t;

  pclk_view_t pclk_trace [$];
  mclk_view_t mclk_trace [$];
  bit         pclk_trace_on = 0;
  bit         mclk_trace_on = 0;
  int         trace_length = 40;

  function automatic pclk_view_t pclk_view();
    return {ref_rsp_valid, ref_rsp_last, ref_rsp_data, ref_req_ready, rec_ready, ngb_req_ready, dbk_wr_ready,
            dbk_rd_ready, ngb_rsp_valid, dbk_rsp_valid};
  endfunction

  function automatic mclk_view_t mclk_view();
    return {axi_arvalid, axi_araddr, axi_awvalid, axi_wvalid, axi_rready, axi_bready};
  endfunction

  // Record the ports after each edge of a functional run, for comparison
  always @(posedge pclk) begin
    if (pclk_trace_on) begin
      #0.1;
      pclk_trace.push_back(pclk_view());
      if (pclk_trace.size() >= trace_length) begin
        pclk_trace_on = 0;
      end
    end
  end

  always @(posedge mclk) begin
    if (mclk_trace_on) begin
      #0.1;
      mclk_trace.push_back(mclk_view());
      if (mclk_trace.size() >= trace_length) begin
        mclk_trace_on = 0;
      end
    end
  end

  // Queue the stream of the test-mode phase: two 32-row hits of slot 1 and
  // two misses of slot 2, all accepted while the responses are held
  task automatic queue_held_stream(string label);
    int cycles;
    program_slot(2, model.slots[2]);
    wait_writes(20000);
    north_ready_percent = 0;
    u_memory.ready_percent = 0;
    traffic.push_reference(1, 0, 32, 0, 16, 32, 0, -1);
    traffic.push_reference(1, 1, 48, 0, 16, 32, 0, -1);
    traffic.push_reference(2, 0, 72, 17, 16, 8, 0, -1);
    traffic.push_reference(2, 1, 104, 9, 16, 8, 0, -1);
    cycles = 0;
    while (traffic.ref_queue.size() > 0 && cycles < 2000) begin
      @(posedge pclk);
      cycles++;
    end
    if (traffic.ref_queue.size() > 0) begin
      fail($sformatf("%s: %0d requests of the held stream not accepted", label, traffic.ref_queue.size()));
    end
    wait_pclk(300);
    if (axi_arvalid !== 1'b1) begin
      fail($sformatf("%s: no fill waits on AR with arready held low", label));
    end
  endtask

  // Record both domains from the edge that first sees ready high
  task automatic record_stream();
    pclk_trace.delete();
    mclk_trace.delete();
    u_memory.read_latency_min = 80;
    u_memory.read_latency_max = 80;
    @(negedge pclk);
    north_ready_percent = 100;
    pclk_trace_on = 1;
    @(negedge mclk);
    u_memory.ready_percent = 100;
    mclk_trace_on = 1;
    wait (!pclk_trace_on && !mclk_trace_on);
    wait_north_idle(20000);
    u_memory.read_latency_min = 6;
    u_memory.read_latency_max = 6;
    begin
      int pclk_moves;
      int mclk_moves;
      pclk_moves = 0;
      mclk_moves = 0;
      for (int k = 1; k <= 20; k++) begin
        pclk_moves += pclk_trace[k] !== pclk_trace[k - 1];
        mclk_moves += mclk_trace[k] !== mclk_trace[k - 1];
      end
      $display("[%0t] %s: functional trace recorded, the ports moved at %0d of 20 pclk and %0d of 20 mclk edges",
               $realtime, test_name, pclk_moves, mclk_moves);
    end
  endtask

  task automatic scan_pulse();
    scan_clk = 1;
    #(SCAN_PERIOD / 2);
    scan_clk = 0;
    #(SCAN_PERIOD / 2);
  endtask

  // Hand the north ports and AXI to the phase, stop scan_clk low and raise
  // test_mode while apb_clk is low as well
  task automatic enter_test_mode();
    north_manual = 1;
    irq_check = 0;
    ref_req_valid = 0;
    rec_valid = 0;
    ngb_req_valid = 0;
    dbk_wr_valid = 0;
    dbk_rd_valid = 0;
    ref_rsp_ready = 0;
    ngb_rsp_ready = 0;
    dbk_rsp_ready = 0;
    u_memory.paused_arready = 0;
    u_memory.paused = 1;
    @(negedge scan_clk);
    scan_clock_on = 0;
    @(negedge apb_clk);
    #0.4;
    test_mode = 1;
    #20.0;
    $display("[%0t] %s: test_mode raised with scan_clk stopped", $realtime, test_name);
  endtask

  // One capture with scan_clk stopped: scan_en high, then low for the pulses
  task automatic capture();
    #0.3;
    scan_en = 1;
    #20.0;
    scan_en = 0;
    #30.0;
  endtask

  // Check that a domain does not move for a number of its PLL edges
  task automatic check_frozen(string label, pclk_view_t pclk_expected, mclk_view_t mclk_expected, int edges);
    for (int k = 0; k < edges; k++) begin
      @(posedge pclk);
      #0.1;
      if (pclk_view() !== pclk_expected) begin
        fail($sformatf("%s: pclk ports moved at PLL edge %0d without a capture", label, k + 1));
        return;
      end
      if (mclk_view() !== mclk_expected) begin
        fail($sformatf("%s: mclk ports moved without a capture", label));
        return;
      end
    end
  endtask

  // Run an APB access on scan pulses and return its wait count
  task automatic scan_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                             output int waits);
    bit error;
    bit done;
    int pulses;
    done = 0;
    fork
      begin
        u_apb.access(write, address, data, read_data, error, waits);
        done = 1;
      end
    join_none
    pulses = 0;
    while (!done && pulses < 20) begin
      scan_pulse();
      pulses++;
    end
    if (!done) begin
      fail($sformatf("APB access to %03h on scan_clk not finished after %0d pulses", address, pulses));
      disable fork;
    end
    if (error) begin
      fail($sformatf("APB access to %03h on scan_clk answered pslverr", address));
    end
  endtask

  // The APB domain runs on scan_clk in test mode, and its reset pin acts
  // without the synchronizer
  task automatic check_apb_test_clock();
    bit answered;
    bit [31:0] value;
    int waits;
    bit done;
    bit error;
    bit [31:0] enable_before;

    // Offer a write on apb_clk alone: the block must not take it
    enable_before = model.register_value(REG_IRQ_ENABLE);
    u_apb.offer(1, REG_IRQ_ENABLE, ~enable_before, 4, answered);
    @(negedge apb_clk);
    apb_clock_on = 0;
    apb_master_on_scan = 1;
    #1.0;
    scan_access(0, REG_IRQ_ENABLE, '0, value, waits);
    if (value !== enable_before) begin
      fail($sformatf("IRQ_ENABLE reads %08h after a write offered on apb_clk alone in test mode, expected %08h", value,
                     enable_before));
    end
    scan_access(0, REG_ID, '0, value, waits);
    if (value !== ID_VALUE || waits != 0) begin
      fail($sformatf("ID read on scan_clk in test mode: %08h after %0d wait cycles", value, waits));
    end
    scan_access(1, REG_IRQ_ENABLE, 32'h3, value, waits);
    scan_access(0, REG_IRQ_ENABLE, '0, value, waits);
    if (value !== 32'h3) begin
      fail($sformatf("IRQ_ENABLE reads %08h on scan_clk after writing 3", value));
    end

    // Reset on one pulse, then release just before the setup edge
    apb_rst_n = 0;
    scan_pulse();
    done = 0;
    fork
      begin
        u_apb.access(1, REG_IRQ_ENABLE, 32'h2, value, error, waits);
        done = 1;
      end
    join_none
    scan_pulse();
    apb_rst_n = 1;
    scan_pulse();
    scan_pulse();
    if (!done || waits != 0) begin
      fail($sformatf("APB write in the first cycles after apb_rst_n rose in test mode: done %0b, %0d wait cycles",
                     done, waits));
    end
    while (!done) begin
      scan_pulse();
    end
    model.apb_reset();
    model.register_write(REG_IRQ_ENABLE, 32'h2);
    scan_access(0, REG_IRQ_ENABLE, '0, value, waits);
    if (value !== 32'h2) begin
      fail($sformatf("IRQ_ENABLE reads %08h after the write right behind the test-mode reset, expected 2", value));
    end
    scan_access(0, REG_SLOT + 12'h10, '0, value, waits);
    if (value !== 32'h0) begin
      fail($sformatf("SLOT_LUMA_BASE of slot 1 reads %08h after apb_rst_n in test mode, expected 0", value));
    end
    $display("[%0t] %s: APB on scan_clk and its reset in test mode checked", $realtime, test_name);
  endtask

  // Leave test mode with every clock low and check that each fast domain
  // skips the PLL edge before the next falling edge
  task automatic exit_test_mode(int done_edges);
    bit pclk_seen [8];
    bit mclk_seen [8];
    while (pclk !== 1'b0 || mclk !== 1'b0 || scan_clk !== 1'b0 || apb_clk !== 1'b0) begin
      #0.01;
    end
    #0.05;
    test_mode = 0;
    fork
      for (int k = 0; k < 8; k++) begin
        pclk_view_t expected;
        @(posedge pclk);
        #0.1;
        expected = pclk_trace[done_edges + k];
        if (pclk_view() !== expected) begin
          fail($sformatf("pclk ports after PLL edge %0d behind the fall of test_mode differ from the functional trace at edge %0d",
                         k + 1, done_edges + k));
          break;
        end
      end
      for (int k = 0; k < 8; k++) begin
        mclk_view_t expected;
        @(posedge mclk);
        #0.1;
        expected = mclk_trace[done_edges + k];
        if (mclk_view() !== expected) begin
          fail($sformatf("mclk ports after PLL edge %0d behind the fall of test_mode differ from the functional trace at edge %0d",
                         k + 1, done_edges + k));
          break;
        end
      end
    join
    $display("[%0t] %s: test_mode lowered, both domains resumed at the second PLL edge", $realtime, test_name);
  endtask

  // Reset the block after test mode and bring it up again
  task automatic restart_after_test(slot_config_t slot1, slot_config_t slot2);
    pclk_rst_n = 0;
    mclk_rst_n = 0;
    apb_rst_n = 0;
    scan_en = 0;
    apb_master_on_scan = 0;
    apb_clock_on = 1;
    scan_clock_on = 1;
    wait_mclk(2);
    u_memory.paused = 0;
    u_memory.ready_percent = 100;
    wait_pclk(2);
    model.pclk_reset();
    model.apb_reset();
    for (int s = 0; s < 16; s++) begin
      model.slots[s] = model.register_slot(s);
      slot_in_flight[s] = 0;
    end
    ngb_expected.delete();
    dbk_expected.delete();
    ref_rsp_waiting = 0;
    ngb_rsp_waiting = 0;
    dbk_rsp_waiting = 0;
    north_ready_percent = 100;
    north_manual = 0;
    start_block();
    program_slot(1, slot1);
    program_slot(2, slot2);
  endtask

  task automatic test_mode_phase();
    slot_config_t slot1;
    slot_config_t slot2;
    int captures;
    pclk_view_t pclk_before;
    mclk_view_t mclk_before;
    captures = 6;
    slot1 = model.slots[1];
    slot2 = model.slots[2];

    // Cache the hit lines, then record the held stream in functional mode
    traffic.push_reference(1, 0, 32, 0, 16, 32, 0, -1);
    traffic.push_reference(1, 1, 48, 0, 16, 32, 0, -1);
    wait_north_idle(5000);
    queue_held_stream("functional trace");
    record_stream();

    // Queue the same stream again and stop both domains in test mode
    queue_held_stream("test mode");
    enter_test_mode();
    pclk_before = pclk_view();
    mclk_before = mclk_view();
    if (pclk_before !== pclk_trace[0] || mclk_before !== mclk_trace[0]) begin
      fail("ports of the held stream differ from the functional trace before its first edge");
    end
    ref_rsp_ready = 1;
    u_memory.paused_arready = 1;
    check_frozen("test mode, scan_en 0", pclk_before, mclk_before, 40);
    check_apb_test_clock();
    check_frozen("test mode after APB accesses", pclk_before, mclk_before, 10);

    // Each capture moves both domains by exactly two edges
    for (int c = 1; c <= captures; c++) begin
      pclk_view_t pclk_expected;
      mclk_view_t mclk_expected;
      capture();
      pclk_expected = pclk_trace[2 * c];
      mclk_expected = mclk_trace[2 * c];
      if (pclk_view() !== pclk_expected) begin
        fail($sformatf("capture %0d: pclk ports differ from the functional trace after edge %0d (%0b%0b, one edge before: %0b, three edges: %0b)",
                       c, 2 * c, ref_rsp_valid, ref_rsp_last, pclk_view() === pclk_trace[2 * c - 1],
                       pclk_view() === pclk_trace[2 * c + 1]));
      end
      if (mclk_view() !== mclk_expected) begin
        fail($sformatf("capture %0d: mclk ports differ from the functional trace after edge %0d (one edge before: %0b, three edges: %0b)",
                       c, 2 * c, mclk_view() === mclk_trace[2 * c - 1], mclk_view() === mclk_trace[2 * c + 1]));
      end
      check_frozen($sformatf("after capture %0d", c), pclk_view(), mclk_view(), 12);
    end
    $display("[%0t] %s: %0d captures, each moved pclk and mclk by two edges", $realtime, test_name, captures);
    exit_test_mode(2 * captures);
    restart_after_test(slot1, slot2);

    // Resets in test mode act at the next capture
    queue_held_stream("resets in test mode");
    enter_test_mode();
    pclk_rst_n = 0;
    mclk_rst_n = 0;
    #2.0;
    capture();
    if (ref_req_ready !== 1'b0 || ref_rsp_valid !== 1'b0 || rec_ready !== 1'b0 || ngb_req_ready !== 1'b0
        || dbk_wr_ready !== 1'b0 || dbk_rd_ready !== 1'b0 || ngb_rsp_valid !== 1'b0 || dbk_rsp_valid !== 1'b0) begin
      fail($sformatf("pclk ready or valid high after a capture with pclk_rst_n low in test mode: %b", pclk_view()));
    end
    if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_rready !== 1'b0
        || axi_bready !== 1'b0) begin
      fail($sformatf("AXI valid or ready high after a capture with mclk_rst_n low in test mode: %b", mclk_view()));
    end
    pclk_rst_n = 1;
    mclk_rst_n = 1;
    capture();
    while (pclk !== 1'b0 || apb_clk !== 1'b0) begin
      #0.01;
    end
    test_mode = 0;
    $display("[%0t] %s: pclk and mclk resets in test mode checked", $realtime, test_name);
    restart_after_test(slot1, slot2);
    probe_hits(2, 1, 2);
  endtask

  // Tests

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    traffic = new(model);
    $display("[%0t] %s: seed %0d, pclk %0.3f ns", $realtime, test_name, seed, pclk_period);
    if (!$test$plusargs("verilator+error+limit")) begin
      $display("[%0t] %s: note: without +verilator+error+limit+N the simulator stops at the first $error", $realtime,
               test_name);
    end
    if (!(test_name inside {"workload", "fmt420_8", "backpressure", "axi_random", "edges", "slot_reprogram",
                            "reset_pclk", "reset_mclk", "reset_apb", "collisions", "hazards", "regs",
                            "wb_restart", "wake_rows"})) begin
      finish_test($sformatf("unknown test %s", test_name));
    end
  end

  // Give each test its own process, which keeps the simulator's build small
  initial begin
    #0.01;
    if (test_name == "workload") begin
      test_workload();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "fmt420_8") begin
      test_fmt420_8();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "axi_random") begin
      test_axi_random();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "edges") begin
      test_edges();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "slot_reprogram") begin
      test_slot_reprogram();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_pclk") begin
      test_reset_pclk();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_mclk") begin
      test_reset_mclk();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "collisions") begin
      test_collisions();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "hazards") begin
      test_hazards();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "regs") begin
      test_regs();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "wb_restart") begin
      test_wb_restart();
      finish_test("");
    end
  end

  initial begin
    #0.01;
    if (test_name == "wake_rows") begin
      test_wake_rows();
      finish_test("");
    end
  end

  // Sustained 4:2:2 10-bit decoding with a pan, for throughput and power
  task automatic test_workload();
    int warm;
    u_memory.read_latency_min = 8;
    u_memory.read_latency_max = 16;
    u_memory.write_latency_min = 4;
    u_memory.write_latency_max = 12;
    start_block();
    program_slot(0, traffic.make_slot(0, 48, 4, 1, 1, 0));
    program_slot(1, traffic.make_slot(1, 48, 4, 1, 1, 0));
    program_slot(2, traffic.make_slot(2, 48, 4, 1, 1, 1));
    decode_run(0, 0, 47, 0, 1, 1, 2, 19, -6, -13, 5, 4);
    wait_north_idle(20000);
    warm = 16;
    if (run_tags.size() >= warm + 64 && traffic.mb_done(run_tags[run_tags.size() - 1]) && traffic.mb_done(run_tags[warm - 1])) begin
      longint span;
      int measured;
      measured = run_tags.size() - warm;
      span = traffic.mb_done_cycle[run_tags[run_tags.size() - 1]] - traffic.mb_done_cycle[run_tags[warm - 1]];
      $display("[%0t] %s: %0d macroblocks after warm-up in %0d pclk cycles", $realtime, test_name, measured, span);
      $display("FIGURE mb_cycles %0d", int'((span + measured / 2) / measured));
      if (span > longint'(MB_CYCLE_LIMIT) * measured) begin
        fail($sformatf("%0d macroblocks took %0d pclk cycles, more than %0d each", measured, span, MB_CYCLE_LIMIT));
      end
    end else begin
      fail("workload did not finish enough macroblocks to measure mb_cycles");
    end
    probe_hits(8, 1, 2);
    wait_writes(20000);
    check_dram();

    // Check the grouping of tile writes by DRAM bank and row
    if (u_memory.write_bursts == 0) begin
      fail("workload issued no tile write to measure row opens on");
    end else begin
      $display("FIGURE write_row_open_percent %0d", (200 * u_memory.write_row_opens + u_memory.write_bursts)
                                                     / (2 * u_memory.write_bursts));
      $display("FIGURE read_row_open_percent %0d", u_memory.read_bursts == 0 ? 0
               : (200 * u_memory.read_row_opens + u_memory.read_bursts) / (2 * u_memory.read_bursts));
      if (u_memory.write_row_opens * 8 > u_memory.write_bursts * WRITE_ROW_OPENS_PER_8) begin
        fail($sformatf("%0d of %0d tile writes opened a DRAM row, more than %0d in 8", u_memory.write_row_opens,
                       u_memory.write_bursts, WRITE_ROW_OPENS_PER_8));
      end
    end

    // Report bank-group changes between line blocks
    if (u_memory.group_pairs[0] == 0 || u_memory.group_pairs[1] == 0) begin
      fail("workload gave no change of line block to count bank groups on");
    end
    $display("FIGURE write_group_stay_percent %0d", u_memory.group_stay_percent(1));
    $display("FIGURE fill_group_stay_percent %0d", u_memory.group_stay_percent(0));
  endtask

  // 4:2:0 8-bit, with chroma line blocks shared by two macroblock rows
  task automatic test_fmt420_8();
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 20;
    start_block();
    program_slot(0, traffic.make_slot(0, 8, 4, 0, 0, 0));
    program_slot(1, traffic.make_slot(1, 8, 4, 0, 0, 2));
    program_slot(2, traffic.make_slot(2, 8, 4, 0, 0, 0));
    program_slot(3, traffic.make_slot(3, 8, 4, 0, 0, 0));
    decode_run(0, 0, 7, 0, 3, 1, 2, -7, 3, 11, -9, 3);
    wait_north_idle(20000);

    // Leave slot 0 and read back what it received, across shared chroma lines
    traffic.push_macroblock(3, 0, 0, 7, -1, 0, 0);
    wait_north_idle(2000);
    wait_writes(10000);
    for (int mb_y = 0; mb_y < 4; mb_y++) begin
      for (int mb_x = 0; mb_x < 8; mb_x++) begin
        traffic.push_reference(0, 0, 16 * mb_x + $signed($urandom_range(6)) - 3, 16 * mb_y, 16, 16, 0, -1);
        if (mb_y % 2 == 0) begin
          traffic.push_reference(0, 1, 16 * mb_x, 8 * mb_y, 16, 16, 0, -1);
          traffic.push_reference(0, 1, 16 * mb_x + 5, 8 * mb_y + 3, 16, 11, 0, -1);
        end
      end
    end
    wait_north_idle(20000);
    $display("[%0t] %s: slot 0 read back", $realtime, test_name);
    probe_hits(6, 1, 0);
    check_dram();
  endtask

  // Random gaps on every valid and ready
  task automatic test_backpressure();
    north_valid_percent = 60;
    north_ready_percent = 45;
    u_memory.ready_percent = 50;
    u_memory.valid_percent = 60;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 30;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 20;
    start_block();
    program_slot(0, traffic.make_slot(0, 12, 3, 1, 0, 0));
    program_slot(1, traffic.make_slot(1, 12, 3, 1, 0, 0));
    program_slot(2, traffic.make_slot(2, 12, 3, 1, 0, 0));
    decode_run(0, 0, 7, 0, 2, 1, 2, 6, 6, -22, 1, 3);
    wait_north_idle(40000);
    probe_hits(6, 1, 2);
    wait_writes(20000);
    check_dram();
  endtask

  // Random latency, reordered write responses and error responses
  task automatic test_axi_random();
    bit [31:0] value;
    int waits;
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 70;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 60;
    u_memory.reorder_b = 1;
    u_memory.valid_percent = 80;
    u_memory.ready_percent = 80;
    u_memory.read_error_percent = 10;
    u_memory.write_error_percent = 10;
    start_block();
    apb_write(REG_IRQ_ENABLE, 32'h1, waits);
    program_slot(0, traffic.make_slot(0, 10, 3, 0, 1, 0));
    program_slot(1, traffic.make_slot(1, 10, 3, 0, 1, 0));
    program_slot(2, traffic.make_slot(2, 10, 3, 0, 1, 0));
    decode_run(0, 0, 9, 0, 1, 1, 2, 3, -17, -5, 4, 3);
    wait_north_idle(40000);
    probe_hits(4, 1, 2);
    wait_writes(20000);
    wait_apb(10);
    $display("[%0t] %s: %0d read errors and %0d write errors injected", $realtime, test_name, u_memory.read_errors,
             u_memory.write_errors);
    if (u_memory.read_errors == 0 || u_memory.write_errors == 0) begin
      fail("the run injected no read error or no write error");
    end

    // Check the error registers and the interrupt
    apb_check(REG_IRQ_STATUS);
    apb_check(REG_RD_ERR_COUNT);
    apb_check(REG_WR_ERR_COUNT);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with IRQ_STATUS.RD_ERR and IRQ_ENABLE bit 0 set");
    end
    apb_write(REG_IRQ_ENABLE, 32'h2, waits);
    apb_write(REG_IRQ_STATUS, 32'h2, waits);
    wait_apb(2);
    apb_check(REG_IRQ_STATUS);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after IRQ_STATUS.WR_ERR was cleared and only its enable set");
    end
    apb_write(REG_IRQ_ENABLE, 32'h3, waits);
    wait_apb(2);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with IRQ_STATUS.RD_ERR set and enabled");
    end
    apb_write(REG_IRQ_STATUS, 32'h3, waits);
    wait_apb(2);
    apb_check(REG_IRQ_STATUS);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after IRQ_STATUS was cleared");
    end
    apb_check(REG_RD_ERR_COUNT);
    check_dram();
  endtask

  // Vectors at and far beyond every picture edge
  task automatic test_edges();
    slot_config_t configs [4];
    int xs [$];
    int ys [$];
    int count;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 12;
    start_block();
    configs[0] = traffic.make_slot(4, 256, 135, 0, 0, 0);
    configs[1] = traffic.make_slot(5, 256, 135, 1, 1, 1);
    configs[2] = traffic.make_slot(6, 5, 3, 1, 0, 0);
    configs[3] = traffic.make_slot(7, 3, 2, 0, 1, 3);
    for (int s = 0; s < 4; s++) begin
      program_slot(4 + s, configs[s]);
    end
    count = 0;
    for (int s = 0; s < 4; s++) begin
      int width;
      width = 16 * configs[s].width_mbs;
      for (int plane = 0; plane < 2; plane++) begin
        int height;
        height = plane_rows(configs[s], 1'(plane));
        xs = {-20, -21, -1, 0, 3, width - 16, width - 3, width + 4, width + 5, -16384, 16368, -9};
        ys = {-100, -1, 0, height - 3, height - 1, height + 50, -16384, 16352, 7};
        foreach (xs[i]) begin
          foreach (ys[j]) begin
            if (chance(45) || (i < 2 && j < 2)) begin
              traffic.push_reference(4 + s, 1'(plane), xs[i], ys[j], 1 + $urandom_range(15), 1 + $urandom_range(31), 0, -1);
              count++;
            end
          end
        end
        wait_north_idle(20000);
      end
      $display("[%0t] %s: slot %0d done, %0d edge requests so far", $realtime, test_name, 4 + s, count);
    end
    probe_hits(6, 6, 7);
  endtask

  // Slot writes among requests: earlier requests see the old frame
  task automatic test_slot_reprogram();
    int waits;
    slot_config_t old_frame;
    slot_config_t new_frame;
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 50;
    start_block();
    program_slot(0, traffic.make_slot(0, 12, 3, 1, 0, 0));
    program_slot(1, traffic.make_slot(1, 12, 3, 1, 0, 0));
    program_slot(2, traffic.make_slot(2, 12, 3, 1, 0, 0));
    for (int round = 0; round < 4; round++) begin
      old_frame = model.slots[1];
      new_frame = traffic.make_slot(9 + round, 12 - round, 3 + round, round % 2 == 0, round >= 2, round);
      new_frame.luma_base = new_frame.luma_base + 26'(round * 64);

      // Fill the request queue and let fills start
      for (int k = 0; k < 24; k++) begin
        traffic.push_reference(k % 3 == 2 ? 2 : 1, 1'(k % 2), $urandom_range(180) - 8, $urandom_range(40) - 4,
                       8 + $urandom_range(8), 4 + $urandom_range(9), 0, -1);
      end
      traffic.push_macroblock(0, round, 2, round, -1, 0, 0);
      wait_pclk(30);

      // Change the base only: held in the APB domain
      apb_write(REG_SLOT + 12'h10, 32'(new_frame.luma_base), waits);
      for (int k = 0; k < 8; k++) begin
        traffic.push_reference(1, 1'(k % 2), $urandom_range(100), $urandom_range(30), 12, 9, 0, -1);
      end
      wait_pclk(40);

      // Commit the slot while requests are pending
      apb_write(REG_SLOT + 12'h14, 32'(new_frame.chroma_base), waits);
      apb_write(REG_SLOT + 12'h18, 32'(new_frame.pitch), waits);
      for (int k = 0; k < 8; k++) begin
        traffic.push_reference(1, 1'(k % 2), $urandom_range(100), $urandom_range(30), 12, 9, 0, -1);
      end
      slot_next[1] = new_frame;
      slot_in_flight[1] = 1;
      apb_write(REG_SLOT + 12'h1C, encode_format(new_frame), waits);
      begin
        bit [31:0] status;
        int polls;
        polls = 0;
        do begin
          apb_read(REG_STATUS, status);
          polls++;
        end while (status[0] && polls < 100);
        if (status[0]) begin
          fail("SLOT_BUSY stuck at 1");
        end
      end
      model.commit_slot(1, new_frame);
      slot_in_flight[1] = 0;
      for (int k = 0; k < 16; k++) begin
        traffic.push_reference(1, 1'(k % 2), $urandom_range(16 * new_frame.width_mbs + 10) - 5, $urandom_range(48) - 3,
                       1 + $urandom_range(15), 1 + $urandom_range(20), 0, -1);
      end
      wait_north_idle(20000);
      $display("[%0t] %s: round %0d done, slot 1 now %0dx%0d %s %0d-bit", $realtime, test_name, round,
               new_frame.width_mbs, new_frame.height_mbs, new_frame.chroma422 ? "4:2:2" : "4:2:0", new_frame.bit10 ? 10 : 8);
    end

    // Wrap the slot generation: cached lines, DRAM changed, then read again
    // after 16 and 17 slot writes
    for (int k = 0; k < 6; k++) begin
      traffic.push_reference(2, 1'(k % 2), 16 * k + 1, 3 * k, 16, 10, 0, -1);
    end
    wait_north_idle(10000);
    for (int update = 0; update < 17; update++) begin
      if (update == 16) begin
        for (int k = 0; k < 6; k++) begin
          traffic.push_reference(2, 1'(k % 2), 16 * k + 1, 3 * k, 16, 10, 0, -1);
        end
        wait_north_idle(10000);
      end
      program_slot(2, model.slots[2]);
      if (update == 0) begin
        for (int k = 0; k < 6; k++) begin
          for (int r = 0; r < 10; r++) begin
            for (int half = 0; half < 2; half++) begin
              bit [39:0] address;
              address = sample_address(model.slots[2], 1'(k % 2), 16 * k + 1 + 15 * half, 3 * k + r);
              u_memory.store.write_beat(address[39:5], u_memory.store.read_beat(address[39:5]) ^ {32{8'h21}});
              model.image.write_beat(address[39:5], u_memory.store.read_beat(address[39:5]));
            end
          end
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      traffic.push_reference(2, 1'(k % 2), 16 * k + 1, 3 * k, 16, 10, 0, -1);
    end
    wait_north_idle(10000);
    $display("[%0t] %s: lines cached before 16 and 17 slot writes read again", $realtime, test_name);
    probe_hits(4, 1, 2);
    wait_writes(20000);
    check_dram();
  endtask

  // Rebuild the queues after a pixel-side reset: the macroblock cut short
  // is dropped, and a deblock write cut short is sent again from beat 0
  function automatic void restart_north_queues();
    if (rec_beat_index != 0) begin
      while (traffic.rec_queue.size() > 0 && !traffic.rec_queue[0].last) begin
        void'(traffic.rec_queue.pop_front());
      end
      if (traffic.rec_queue.size() > 0) begin
        void'(traffic.rec_queue.pop_front());
      end
      rec_beat_index = 0;
      model.macroblock_abort();
    end
    if (dbk_wr_index != 0) begin
      while (traffic.dbk_wr_queue.size() > 0 && !traffic.dbk_wr_queue[0].last) begin
        void'(traffic.dbk_wr_queue.pop_front());
      end
      if (traffic.dbk_wr_queue.size() > 0) begin
        void'(traffic.dbk_wr_queue.pop_front());
      end
      for (int k = 3; k >= 0; k--) begin
        dbk_item_t item;
        item.column = 8'(dbk_wr_column_held);
        item.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        item.last = k == 3;
        item.not_before = 0;
        item.tag = -1;
        traffic.dbk_wr_queue.push_front(item);
      end
      dbk_wr_index = 0;
    end
    ngb_expected.delete();
    dbk_expected.delete();
    dbk_beat_index = 0;
    north_restart = 1;
  endfunction

  // Assert pclk_rst_n between edges and settle the bench after the first
  // edge that sees it, whose handshakes still count as accepted
  task automatic pclk_reset_assert();
    tile_t tiles [$];
    #0.31;
    u_memory.epoch++;
    drain_mark = u_memory.epoch;
    replays_allowed = 1;
    pclk_rst_n = 0;
    @(posedge pclk);
    #0.02;
    if (rec_beat_index != 0) begin
      model.macroblock_tiles(model.writing_config, rec_first.mb_x, rec_first.mb_y, rec_beats, tiles, 1);
      foreach (tiles[t]) begin
        known_tiles[tiles[t].address].push_back(tiles[t].data);
        maybe_tiles.push_back(tiles[t].address);
      end
    end
    foreach (model.pending_tiles[t]) begin
      foreach (model.pending_tiles[t][k]) begin
        known_tiles[{t, 6'h00}].push_back(model.pending_tiles[t][k]);
      end
      maybe_tiles.push_back({t, 6'h00});
    end
    model.pending_tiles.delete();
    model.pclk_reset();
    restart_north_queues();
    $display("[%0t] %s: pclk_rst_n asserted, %0d tile writes may or may not reach memory", $realtime, test_name,
             maybe_tiles.size());
  endtask

  task automatic pclk_reset_release();
    #0.43;
    pclk_rst_n = 1;
    drain_check = 1;
    for (int s = 0; s < 16; s++) begin
      model.slots[s] = model.register_slot(s);
    end
    $display("[%0t] %s: pclk_rst_n released", $realtime, test_name);
  endtask

  // Take tiles that a pclk reset left open as memory holds them
  task automatic settle_writes();
    wait_writes(20000);
    foreach (maybe_tiles[k]) begin
      model.image.write_tile(maybe_tiles[k], u_memory.store.read_tile(maybe_tiles[k]));
      written_tiles[maybe_tiles[k]] = 1;
    end
    $display("[%0t] %s: %0d tiles of the reset window taken as memory holds them, %0d repeated writes seen",
             $realtime, test_name, maybe_tiles.size(), unmatched_tiles.size());
    maybe_tiles.delete();
    unmatched_tiles.delete();
  endtask

  // Wait until memory holds open reads and open writes
  task automatic wait_open_transfers(int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit && !(u_memory.read_queue.size() > 0
                               && u_memory.response_list.size() + u_memory.address_queue.size() > 0)) begin
      @(posedge mclk);
      cycles++;
    end
  endtask

  task automatic mclk_reset_pulse(int cycles);
    #0.17;
    replays_allowed = 1;
    mclk_rst_n = 0;
    $display("[%0t] %s: mclk_rst_n asserted with %0d AXI reads and %0d writes open", $realtime, test_name,
             u_memory.read_queue.size(), u_memory.response_list.size() + u_memory.address_queue.size());
    wait_mclk(cycles);
    #0.23;
    mclk_rst_n = 1;
    $display("[%0t] %s: mclk_rst_n released", $realtime, test_name);
  endtask

  // Pixel-side reset in mid-traffic
  task automatic test_reset_pclk();
    bit [31:0] status;
    slot_config_t held;
    int waits;
    u_memory.read_latency_min = 30;
    u_memory.read_latency_max = 60;
    u_memory.write_latency_min = 10;
    u_memory.write_latency_max = 40;
    start_block();
    program_slot(0, traffic.make_slot(0, 12, 3, 1, 1, 0));
    program_slot(1, traffic.make_slot(1, 12, 3, 1, 1, 0));
    program_slot(2, traffic.make_slot(2, 12, 3, 1, 1, 0));
    traffic.push_mixed_traffic(0, 0, 0, 6, 100, 1, 2);

    // Stale-data trap: lines about to be filled change in DRAM during the reset
    traffic.push_reference(2, 0, 100, 20, 16, 8, 0, -1);
    traffic.push_reference(2, 1, 120, 24, 16, 8, 0, -1);

    // Reset inside a macroblock, with tile writes of earlier ones open
    u_memory.write_latency_min = 60;
    u_memory.write_latency_max = 90;
    begin
      int cycles;
      cycles = 0;
      while (cycles < 4000 && !(rec_beat_index > 6 && model.pending_tile_count() > 0 && model.outstanding.size() > 0)) begin
        @(posedge pclk);
        cycles++;
      end
    end
    $display("[%0t] %s: asserting pclk_rst_n with %0d responses outstanding, %0d AXI reads open, beat %0d of a macroblock",
             $realtime, test_name, model.outstanding.size(), u_memory.read_queue.size(), rec_beat_index);
    pclk_reset_assert();
    wait_pclk(3);
    for (int r = 0; r < 8; r++) begin
      for (int plane = 0; plane < 2; plane++) begin
        bit [39:0] address;
        address = sample_address(model.slots[2], 1'(plane), 100 + 20 * plane, 20 + r + 4 * plane);
        for (int k = 0; k < 8; k++) begin
          bit [255:0] data;
          data = u_memory.store.read_beat({address[39:8], 3'(k)}) ^ {16{16'h0155}};
          u_memory.store.write_beat({address[39:8], 3'(k)}, data);
          model.image.write_beat({address[39:8], 3'(k)}, data);
        end
      end
    end

    // Change a base without committing it: the reset reloads it
    held = model.slots[1];
    held.luma_base = held.luma_base + 26'h40;
    apb_write(REG_SLOT + 12'h10, 32'(held.luma_base), waits);
    apb_read(REG_STATUS, status);
    if (status[1]) begin
      fail("STATUS.PCLK_READY set while pclk_rst_n is low");
    end
    $display("[%0t] %s: STATUS %08h during the pclk reset", $realtime, test_name, status);
    wait_pclk(20);
    pclk_reset_release();


    // Offer transfers from the first cycle; they wait for ready
    traffic.push_reference(2, 0, 100, 20, 16, 8, 0, -1);
    traffic.push_reference(2, 1, 120, 24, 16, 8, 0, -1);
    traffic.push_reference(1, 0, 40, 9, 16, 13, 0, -1);
    wait_north_idle(20000);
    if (drain_check) begin
      fail("pclk ports idle but transfers from before the reset never drained");
    end
    u_memory.write_latency_min = 10;
    u_memory.write_latency_max = 40;
    settle_writes();
    apb_read(REG_STATUS, status);
    if (status[2:1] != 2'b11) begin
      fail($sformatf("STATUS %08h after the pclk reset", status));
    end

    // Continue with fresh traffic
    traffic.push_mixed_traffic(0, 1, 0, 6, 200, 1, 2);
    wait_north_idle(20000);
    wait_writes(20000);

    // Reset again in the first cycles after ready rises, with a miss in flight
    pclk_reset_assert();
    wait_pclk(12);
    pclk_reset_release();
    traffic.push_reference(2, 0, 150, 30, 16, 9, 0, -1);
    traffic.push_reference(2, 1, 150, 30, 16, 9, 0, -1);
    while (traffic.ref_queue.size() == 2) begin
      @(posedge pclk);
    end
    wait_pclk(1 + $urandom_range(2));
    pclk_reset_assert();
    wait_pclk(12);
    pclk_reset_release();
    traffic.push_reference(2, 0, 150, 30, 16, 9, 0, -1);
    traffic.push_reference(1, 1, 151, 31, 16, 9, 0, -1);
    traffic.push_mixed_traffic(0, 2, 0, 4, 300, 1, 2);
    wait_north_idle(20000);
    settle_writes();

    // First macroblock after a reset, into slot 0 and then into slot 3,
    // which was the destination before the reset: cached lines of its
    // slot are dropped, so they read the new pixels once slot 1 takes over
    program_slot(3, traffic.make_slot(3, 12, 3, 1, 1, 0));
    for (int variant = 0; variant < 2; variant++) begin
      int slot;
      int mb_x;
      slot = variant == 0 ? 0 : 3;
      mb_x = 5 + variant;
      traffic.push_macroblock(3, 0, 2, 900 + variant, -1, 0, 0);
      wait_north_idle(5000);
      wait_writes(20000);
      pclk_reset_assert();
      wait_pclk(12);
      pclk_reset_release();
      for (int plane = 0; plane < 2; plane++) begin
        traffic.push_reference(slot, 1'(plane), 16 * mb_x, 16, 16, 16, 0, -1);
      end
      wait_north_idle(5000);
      traffic.push_macroblock(slot, mb_x, 1, 910 + variant, -1, 0, 0);
      wait_north_idle(5000);
      traffic.push_macroblock(1, 11, 2, 920 + variant, -1, 0, 0);
      wait_north_idle(5000);
      for (int plane = 0; plane < 2; plane++) begin
        traffic.push_reference(slot, 1'(plane), 16 * mb_x, 16, 16, 16, 0, -1);
        traffic.push_reference(slot, 1'(plane), 16 * mb_x - 5, 13, 16, 20, 0, -1);
      end
      wait_north_idle(5000);
      settle_writes();
      $display("[%0t] %s: first macroblock after a reset into slot %0d checked", $realtime, test_name, slot);
    end
    probe_hits(4, 1, 2);
    wait_writes(20000);
    check_dram();
  endtask

  // Memory-side reset in mid-traffic: no accepted work is lost
  task automatic test_reset_mclk();
    bit [31:0] status;
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 50;
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 50;
    u_memory.reorder_b = 1;
    start_block();
    program_slot(0, traffic.make_slot(0, 12, 3, 0, 1, 0));
    program_slot(1, traffic.make_slot(1, 12, 3, 0, 1, 0));
    program_slot(2, traffic.make_slot(2, 12, 3, 0, 1, 0));

    // Two resets alone, with fills and tile writes open
    traffic.push_mixed_traffic(0, 0, 0, 8, 300, 1, 2);
    for (int pulse = 0; pulse < 2; pulse++) begin
      wait_pclk(200 + $urandom_range(300));
      wait_open_transfers(3000);
      fork
        mclk_reset_pulse(40 + $urandom_range(10));
        begin
          wait_mclk(3);
          apb_read(REG_STATUS, status);
          if (status[2] && !mclk_rst_n) begin
            fail("STATUS.MCLK_READY set while mclk_rst_n is low");
          end
        end
      join
    end
    wait_north_idle(30000);
    wait_writes(30000);
    wait_ready();
    traffic.push_mixed_traffic(0, 1, 0, 3, 400, 1, 2);
    wait_north_idle(20000);
    wait_writes(20000);
    $display("[%0t] %s: resets of mclk alone done", $realtime, test_name);

    // An mclk pulse right after a pclk reset ends
    traffic.push_mixed_traffic(0, 2, 0, 3, 500, 1, 2);
    wait_pclk(300);
    pclk_reset_assert();
    wait_pclk(10);
    pclk_reset_release();
    wait_pclk(1 + $urandom_range(3));
    mclk_reset_pulse(2);
    wait_north_idle(30000);
    settle_writes();
    wait_ready();

    // A pclk reset while mclk is still out, with tiles in the write-back FIFO
    u_memory.write_latency_min = 60;
    u_memory.write_latency_max = 80;
    traffic.push_mixed_traffic(0, 1, 4, 3, 600, 1, 2);
    wait_pclk(100);
    wait_open_transfers(3000);
    fork
      mclk_reset_pulse(16);
      begin
        wait_mclk(4);
        pclk_reset_assert();
        wait_pclk(10);
        pclk_reset_release();
      end
    join
    wait_north_idle(30000);
    settle_writes();
    wait_ready();

    // One tile written twice, mclk reset after both B, pclk reset in the rewrite
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 6;
    for (int round = 0; round < 2; round++) begin
      traffic.push_macroblock(0, 9, 2, 700 + 2 * round, -1, 0, 0);
      traffic.push_macroblock(0, 9, 2, 701 + 2 * round, -1, 0, 0);
      wait_north_idle(5000);
      wait_writes(5000);
      mclk_reset_pulse(4);
      wait_mclk(round == 0 ? 3 : 1);
      pclk_reset_assert();
      wait_pclk(10);
      pclk_reset_release();
      wait_north_idle(20000);
      settle_writes();
      wait_ready();
      for (int plane = 0; plane < 2; plane++) begin
        traffic.push_reference(0, 1'(plane), 144, plane ? 16 : 32, 16, 16, 0, -1);
      end
      wait_north_idle(5000);
    end
    $display("[%0t] %s: combined resets done", $realtime, test_name);

    // Full write-back FIFO at the restart, at every pointer position
    wb_full_restart(6);
    $display("[%0t] %s: restarts with a full write-back FIFO done", $realtime, test_name);

    traffic.push_mixed_traffic(0, 0, 8, 3, 800, 1, 2);
    wait_north_idle(20000);
    probe_hits(4, 1, 2);
    wait_writes(20000);
    check_dram();
  endtask

  // Wait until the oldest offered macroblock beat has been refused for a
  // number of pclk edges in a row
  task automatic wait_rec_stall(int cycles, int limit);
    int stalled;
    int waited;
    stalled = 0;
    waited = 0;
    while (stalled < cycles && waited < limit && traffic.rec_queue.size() > 0) begin
      @(posedge pclk);
      waited++;
      if (rec_valid && rec_ready !== 1'b1) begin
        stalled++;
      end else begin
        stalled = 0;
      end
    end
  endtask

  // Restart mclk with the write-back FIFO full: 32 tiles wait for B, and the
  // next macroblock waits at rec_ with its first tiles gathered, so they are
  // offered in the first cycle after the restart. Each round moves the FIFO
  // pointers by 48 tiles, so the sixteen rounds meet the full FIFO at sixteen
  // pointer positions 16 tiles apart.
  task automatic wb_full_restart(int slot);
    int pulse_cycles [4] = '{40, 6, 23, 3};
    int salt;
    program_slot(slot, traffic.make_slot(slot, 12, 16, 1, 1, 0));
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 6;
    salt = 1200;
    for (int round = 0; round < 16; round++) begin
      bit [39:0] held [$];
      int taken;
      wait_north_idle(20000);
      wait_writes(20000);
      wait_pclk(40);

      // Fill the FIFO with 32 tiles whose B is held back
      u_memory.write_latency_min = 1000000;
      u_memory.write_latency_max = 1000000;
      traffic.push_macroblock(slot, 0, round, salt, -1, 0, 0);
      traffic.push_macroblock(slot, 1, round, salt + 1, -1, 0, 0);
      wait_north_idle(5000);
      if (!north_idle()) begin
        fail($sformatf("round %0d: two macroblocks (32 tiles) not accepted with every B held back", round));
      end
      wait_pclk(40);
      foreach (model.pending_tiles[t]) begin
        held.push_back({t, 6'h00});
      end
      if (held.size() != 32 || model.pending_tile_count() != 32) begin
        fail($sformatf("round %0d: %0d tiles at %0d addresses wait for B before the restart, expected 32", round,
                       model.pending_tile_count(), held.size()));
      end

      // Offer the next macroblock until rec_ready stays low
      traffic.push_macroblock(slot, 2, round, salt + 2, -1, 0, 0);
      salt += 3;
      wait_rec_stall(200, 5000);
      taken = rec_beat_index;
      if (traffic.rec_queue.size() == 0) begin
        fail($sformatf("round %0d: a third macroblock was accepted in full while 32 tiles waited for B", round));
      end

      // Restart mclk and let the held tiles be written again
      u_memory.write_latency_min = 2;
      u_memory.write_latency_max = 6;
      mclk_reset_pulse(pulse_cycles[round % 4]);
      wait_north_idle(20000);
      wait_writes(20000);
      foreach (held[k]) begin
        bit [511:0] seen;
        bit [511:0] expected;
        seen = u_memory.store.read_tile(held[k]);
        expected = model.image.read_tile(held[k]);
        if (seen !== expected) begin
          fail($sformatf("round %0d: held tile %010h holds %0128h after the restart, expected %0128h", round,
                         held[k], seen, expected));
        end
      end
      $display("[%0t] %s: round %0d: %0d beats of the next macroblock waited, %0d held tiles written again",
               $realtime, test_name, round, taken, held.size());

      // Stop at the first round that lost a tile, since later rounds only repeat it
      if (total_errors() != 0) begin
        $display("[%0t] %s: full write-back FIFO restart failed in round %0d", $realtime, test_name, round);
        return;
      end
    end
  endtask

  task automatic test_wb_restart();
    start_block();
    wb_full_restart(6);
    check_dram();
  endtask

  // Control-side reset in mid-traffic: registers return to reset values
  task automatic test_reset_apb();
    bit [31:0] value;
    bit [31:0] read_data;
    bit error;
    int waits;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 30;
    u_memory.read_error_percent = 30;
    start_block();
    program_slot(0, traffic.make_slot(0, 12, 3, 1, 0, 0));
    program_slot(1, traffic.make_slot(1, 12, 3, 1, 0, 0));
    program_slot(2, traffic.make_slot(2, 12, 3, 1, 0, 0));
    apb_write(REG_IRQ_ENABLE, 32'h3, waits);
    traffic.push_mixed_traffic(0, 0, 0, 6, 500, 1, 2);
    wait_north_idle(20000);
    wait_apb(10);
    if (model.irq_status[0] && apb_irq !== 1'b1) begin
      fail("apb_irq low with an enabled read error before the APB reset");
    end
    u_memory.read_error_percent = 0;

    // Reset in the middle of an access and with traffic running
    traffic.push_mixed_traffic(0, 1, 0, 4, 600, 1, 2);
    fork
      begin
        apb_transfer(0, REG_ID, '0, read_data, error, waits);
      end
      begin
        wait_apb(1);
        #1.7;
        irq_check = 0;
        apb_rst_n = 0;
        model.apb_reset();
        $display("[%0t] %s: apb_rst_n asserted during an access", $realtime, test_name);
        wait_apb(6);
        if (apb_irq !== 1'b0) begin
          fail("apb_irq high during the APB reset");
        end
        #0.9;
        apb_rst_n = 1;
        irq_check = 1;
        $display("[%0t] %s: apb_rst_n released", $realtime, test_name);
      end
    join
    if (read_data !== ID_VALUE || error) begin
      fail($sformatf("access held across the APB reset read %08h (pslverr %0b)", read_data, error));
    end
    $display("[%0t] %s: access held across the reset completed after %0d wait cycles", $realtime, test_name, waits);

    // Every register at its reset value
    apb_check(REG_ID);
    apb_check(REG_IRQ_STATUS);
    apb_check(REG_IRQ_ENABLE);
    apb_check(REG_RD_ERR_COUNT);
    apb_check(REG_WR_ERR_COUNT);
    apb_read(REG_CTRL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CTRL reads %08h after the APB reset", value));
    end
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        apb_check(REG_SLOT + 12'(16 * s + 4 * k));
      end
    end
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after the APB reset");
    end

    // The pixel side keeps its slot table
    wait_north_idle(20000);
    for (int k = 0; k < 12; k++) begin
      traffic.push_reference(1 + k % 2, 1'(k % 2), $urandom_range(190) - 4, $urandom_range(40) - 2, 16, 9, 0, -1);
    end
    wait_north_idle(20000);
    program_slot(1, traffic.make_slot(1, 12, 3, 1, 0, 2));
    traffic.push_mixed_traffic(0, 2, 0, 3, 700, 1, 2);
    wait_north_idle(20000);
    probe_hits(4, 1, 2);
    wait_writes(20000);
    check_dram();
  endtask

  // Intra and deblock reads against writes of the same column
  task automatic test_collisions();
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 8;
    start_block();
    program_slot(0, traffic.make_slot(0, 16, 2, 1, 1, 0));
    program_slot(3, traffic.make_slot(3, 16, 2, 0, 0, 0));
    for (int trial = 0; trial < 40; trial++) begin
      int column;
      int offset;
      int slot;
      longint start;
      int beats;
      column = $urandom_range(15);
      offset = trial % 4;
      slot = trial % 4 == 3 ? 3 : 0;
      beats = model.slots[slot].chroma422 ? 34 : 26;
      wait_north_idle(2000);
      wait_pclk(2);
      start = pclk_cycle + 2;

      // Intra reads at the last macroblock beat and just after it
      traffic.push_macroblock(slot, column, trial % 2, trial, -1, start, 0);
      traffic.push_intra_read(column, -1, start, 1);
      traffic.push_intra_read(column, -1, start + beats - 1 + offset);

      // Deblock reads at the last write beat or inside the write, then after it
      traffic.push_deblock_write(column, -1, start + 10);
      if (trial % 2 == 0) begin
        traffic.push_deblock_read(column, -1, start + 10, 1);
      end else begin
        traffic.push_deblock_read(column, -1, start + 10 + 1);
      end
      traffic.push_deblock_read(column, -1, start + 10 + 3 + offset);
    end
    wait_north_idle(5000);
    $display("[%0t] %s: intra reads at the last beat's edge %0d, two cycles around it %0d", $realtime, test_name,
             ngb_same_edge, ngb_adjacent);
    $display("[%0t] %s: deblock reads at the last beat's edge %0d, two cycles around it %0d, held off during writes %0d",
             $realtime, test_name, dbk_same_edge, dbk_adjacent, dbk_blocked_reads);
    if (ngb_same_edge + ngb_adjacent == 0 || dbk_same_edge + dbk_adjacent == 0) begin
      fail("the run never accepted a read at or next to the edge of the matching write's last beat");
    end
    wait_writes(10000);
    check_dram();
  endtask

  // Ordering hazards between fills, macroblock writes and slot writes
  task automatic test_hazards();
    slot_config_t moved;
    start_block();
    program_slot(0, traffic.make_slot(0, 8, 3, 1, 1, 0));
    program_slot(1, traffic.make_slot(1, 8, 3, 1, 1, 0));
    program_slot(2, traffic.make_slot(2, 8, 3, 1, 0, 0));
    program_slot(3, traffic.make_slot(3, 8, 3, 1, 1, 0));

    // Fill of a line block just written, with slow write responses
    u_memory.write_latency_min = 40;
    u_memory.write_latency_max = 60;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 4;
    for (int k = 0; k < 4; k++) begin
      longint start;
      wait_north_idle(5000);
      traffic.push_macroblock(1, 4 + k, 0, 0, -1, 0, 0);
      traffic.push_macroblock(0, k, 1, 10 + k, -1, 0, 0);
      start = pclk_cycle;
      while (traffic.rec_queue.size() != 0) begin
        @(posedge pclk);
      end
      traffic.push_reference(0, 0, 16 * k, 16, 16, 16, 0, -1);
      traffic.push_reference(0, 1, 16 * k + 2, 16, 14, 16, 0, -1);
    end
    wait_north_idle(10000);
    $display("[%0t] %s: fills after fresh macroblocks done, %0d reads beside open writes", $realtime, test_name,
             u_memory.read_write_overlaps);

    // Two misses on one line
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 6;
    u_memory.read_latency_min = 60;
    u_memory.read_latency_max = 80;
    for (int k = 0; k < 4; k++) begin
      traffic.push_reference(2, 0, 40 + k, 5, 8, 4, 0, -1);
      traffic.push_reference(2, 0, 42 + k, 6, 12, 6, 0, -1);
      traffic.push_reference(2, 1, 41 + k, 2, 6, 3, 0, -1);
    end
    wait_north_idle(10000);
    $display("[%0t] %s: repeated misses done", $realtime, test_name);

    // Slot write while its lines are cached, then while they are being filled
    for (int k = 0; k < 6; k++) begin
      traffic.push_reference(2, 1'(k % 2), 16 * k, 4, 16, 12, 0, -1);
    end
    wait_north_idle(10000);
    moved = model.slots[2];
    moved.luma_base = moved.luma_base + 26'h100;
    moved.chroma_base = moved.chroma_base + 26'h100;
    program_slot(2, moved);
    for (int k = 0; k < 6; k++) begin
      traffic.push_reference(2, 1'(k % 2), 16 * k, 4, 16, 12, 0, -1);
    end
    wait_pclk(20);
    moved.luma_base = moved.luma_base + 26'h100;
    program_slot(2, moved);
    for (int k = 0; k < 6; k++) begin
      traffic.push_reference(2, 1'(k % 2), 16 * k, 4, 16, 12, 0, -1);
    end
    wait_north_idle(10000);
    $display("[%0t] %s: slot writes over cached and filling lines done", $realtime, test_name);

    // Macroblock written into a slot whose lines are cached
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 10;
    for (int k = 0; k < 3; k++) begin
      traffic.push_reference(3, 0, 16 * k, 16, 16, 16, 0, -1);
      traffic.push_reference(3, 1, 16 * k, 16, 16, 16, 0, -1);
    end
    wait_north_idle(10000);
    for (int k = 0; k < 3; k++) begin
      traffic.push_macroblock(3, k, 1, 50 + k, -1, 0, 0);
    end
    while (traffic.rec_queue.size() != 0) begin
      @(posedge pclk);
    end
    traffic.push_macroblock(1, 0, 0, 60, -1, 0, 0);
    for (int k = 0; k < 3; k++) begin
      traffic.push_reference(3, 0, 16 * k, 16, 16, 16, 0, -1);
      traffic.push_reference(3, 1, 16 * k, 16, 16, 16, 0, -1);
    end
    wait_north_idle(10000);
    $display("[%0t] %s: macroblocks over cached lines done", $realtime, test_name);

    // A second request for a line at every offset around its fill, then a miss
    program_slot(5, traffic.make_slot(5, 64, 16, 0, 0, 0));
    u_memory.read_latency_min = 10;
    u_memory.read_latency_max = 10;
    for (int offset = 0; offset < 32; offset++) begin
      longint start;
      start = pclk_cycle + 2;
      traffic.push_reference(5, 0, 16 * offset + 3, 48 + 2, 5, 2, 0, -1, start);
      traffic.push_reference(5, 0, 16 * offset + 1, 48 + 5, 9, 3, 0, -1, start + offset);
      traffic.push_reference(5, 0, 16 * offset + 7, 144 + 1, 6, 2, 0, -1, start + offset + 1);
      wait_north_idle(5000);
    end
    $display("[%0t] %s: requests merged into fills at 32 offsets done", $realtime, test_name);

    // Hits queued behind misses to lines that share a column or a row
    for (int shape = 0; shape < 2; shape++) begin
      int xs [$];
      int ys [$];
      for (int k = 0; k < 6; k++) begin
        xs.push_back(shape == 0 ? 16 * 40 + 2 : 16 * 16 * k + 2);
        ys.push_back(shape == 0 ? 16 * 4 * k + 1 : 16 * 12 + 1);
      end
      for (int k = 0; k < 4; k++) begin
        traffic.push_reference(5, 0, xs[k], ys[k], 8, 4, 0, -1);
      end
      wait_north_idle(5000);
      traffic.push_reference(5, 0, xs[4], ys[4], 8, 4, 0, -1);
      traffic.push_reference(5, 0, xs[0], ys[0], 8, 4, 0, -1);
      traffic.push_reference(5, 0, xs[5], ys[5], 8, 4, 0, -1);
      traffic.push_reference(5, 0, xs[1], ys[1], 8, 4, 0, -1);
      traffic.push_reference(5, 0, xs[2], ys[2], 8, 4, 0, -1);
      traffic.push_reference(5, 0, xs[3], ys[3], 8, 4, 0, -1);
      traffic.push_reference(5, 0, xs[4], ys[4], 8, 4, 0, -1);
      wait_north_idle(5000);
    end
    $display("[%0t] %s: hits behind misses in one set done", $realtime, test_name);

    // Requests over six lines each, all waiting on slow fills
    u_memory.read_latency_min = 60;
    u_memory.read_latency_max = 80;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 8; k++) begin
        traffic.push_reference(5, 1'(k % 2), 64 * round + 16 * k + 9, 16 * round + 5, 16, 32, 0, -1);
      end
      wait_north_idle(5000);
    end
    $display("[%0t] %s: six-line requests on slow fills done", $realtime, test_name);
    wake_rows(6);

    // Slot write while a request of that slot waits behind misses, then the
    // same position again: a fill of the old frame must not hit afterwards
    wait_writes(20000);
    for (int slot = 0; slot < 16; slot++) begin
      for (int timing = 0; timing < 4; timing++) begin
        slot_config_t old_frame;
        slot_config_t new_frame;
        bit [31:0] status;
        int waits;
        int polls;
        int x;
        old_frame = model.slots[slot].width_mbs == 0 ? traffic.make_slot(slot, 8, 3, 0, 0, 0) : model.slots[slot];
        old_frame.luma_base = old_frame.luma_base + 26'h400;
        old_frame.chroma_base = old_frame.chroma_base + 26'h400;
        program_slot(slot, old_frame);
        new_frame = old_frame;
        new_frame.luma_base = new_frame.luma_base + 26'h200;
        new_frame.chroma_base = new_frame.chroma_base + 26'h200;
        apb_write(REG_SLOT + 12'(16 * slot), 32'(new_frame.luma_base), waits);
        apb_write(REG_SLOT + 12'(16 * slot) + 12'h4, 32'(new_frame.chroma_base), waits);
        apb_write(REG_SLOT + 12'(16 * slot) + 12'h8, 32'(new_frame.pitch), waits);

        // Queue misses of slot 5 ahead of the request
        for (int k = 0; k < 2 + timing; k++) begin
          traffic.push_reference(5, 0, 16 * ((4 * slot + 4 * timing + k) % 64) + 4, 16 * (k % 8) + 2, 8, 4, 0, -1);
        end
        x = 16 * (slot % 4) + 3;
        traffic.push_reference(slot, 1'(timing % 2), x, 5, 16, 8, 0, -1);
        wait_pclk(4 * ((slot + 3 * timing) % 8));

        // Commit the slot and ask again once it has reached pclk
        slot_next[slot] = new_frame;
        slot_in_flight[slot] = 1;
        apb_write(REG_SLOT + 12'(16 * slot) + 12'hC, encode_format(new_frame), waits);
        polls = 0;
        do begin
          apb_read(REG_STATUS, status);
          polls++;
        end while (status[0] && polls < 100);
        if (status[0]) begin
          fail($sformatf("SLOT_BUSY still set after the write of slot %0d", slot));
        end
        model.commit_slot(slot, new_frame);
        slot_in_flight[slot] = 0;
        traffic.push_reference(slot, 1'(timing % 2), x, 5, 16, 8, 0, -1);
        wait_north_idle(10000);
        traffic.push_reference(slot, 1'(timing % 2), x, 5, 16, 8, 0, -1);
        wait_north_idle(10000);
      end
    end
    $display("[%0t] %s: slot writes behind waiting requests done for every slot", $realtime, test_name);
    grouped_rows();
    probe_hits(4, 2, 3);
    wait_writes(20000);
    check_dram();
  endtask

  // Write-back order that alternates between two DRAM rows of one bank,
  // read from the case file, with the row opens of this phase alone
  task automatic grouped_rows();
    int file;
    int count;
    int opens;
    int bursts;
    string line;
    string kind;
    int values [5];
    string cases;
    string case_file;

    wait_north_idle(10000);
    wait_writes(20000);
    opens = u_memory.write_row_opens;
    bursts = u_memory.write_bursts;

    // Queue the macroblocks of the case, from another folder of cases if
    // +cases names one
    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    case_file = {cases, "/grouped_rows.txt"};
    file = $fopen(case_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", case_file));
      return;
    end
    count = 0;
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", kind) != 1 || kind.substr(0, 0) == "#") begin
        continue;
      end
      if (kind == "slot" && $sscanf(line, "slot %d %d %d %d %d", values[0], values[1], values[2], values[3],
                                    values[4]) == 5) begin
        program_slot(values[0], traffic.make_slot(values[0], values[1], values[2], 1'(values[3]), 1'(values[4]), 0));
      end else if (kind == "memory" && $sscanf(line, "memory %d %d", values[0], values[1]) == 2) begin
        u_memory.ready_percent = values[0];
        u_memory.write_latency_min = values[1];
        u_memory.write_latency_max = values[1];
      end else if (kind == "mb" && $sscanf(line, "mb %d %d %d", values[0], values[1], values[2]) == 3) begin
        traffic.push_macroblock(values[0], values[1], values[2], 900 + count, -1, 0, 0);
        count++;
      end else begin
        fail($sformatf("%s: line not understood: %s", case_file, line));
      end
    end
    $fclose(file);
    if (count == 0) begin
      fail($sformatf("%s holds no macroblock", case_file));
      return;
    end
    wait_north_idle(20000);
    wait_writes(20000);
    u_memory.ready_percent = 100;

    // Check the row opens against the bound of the case
    opens = u_memory.write_row_opens - opens;
    bursts = u_memory.write_bursts - bursts;
    $display("[%0t] %s: %0d macroblocks of %s, DRAM rows opened by %0d of %0d tile writes", $realtime, test_name,
             count, case_file, opens, bursts);
    $display("FIGURE grouped_row_open_percent %0d", bursts == 0 ? 0 : (200 * opens + bursts) / (2 * bursts));
    if (bursts == 0 || opens * 16 > bursts * GROUPED_ROW_OPENS_PER_16) begin
      fail($sformatf("%0d of %0d tile writes of %s opened a DRAM row, more than %0d in 16", opens, bursts,
                     case_file, GROUPED_ROW_OPENS_PER_16));
    end
  endtask

  // Requests over five line rows and two line columns at 10 bits, so that
  // every line position of a request-queue entry waits for its own fill,
  // and then pairs of requests that wait for the same fills. Eight requests
  // in a row pass through every entry of the queue.
  task automatic wake_rows(int slot);
    program_slot(slot, traffic.make_slot(slot, 16, 12, 1, 1, 0));
    u_memory.read_latency_min = 60;
    u_memory.read_latency_max = 80;
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 8; k++) begin
        int x;
        int y;
        bit plane;
        if (round < 3) begin
          x = 32 * k + 9;
          y = 40 * round + 1 + k % 7;
          plane = 1'(k % 2);
        end else begin
          x = 32 * (k / 2) + 9;
          y = 121 + (k / 2) % 7;
          plane = 1'((k / 2) % 2);
        end
        traffic.push_reference(slot, plane, x, y, 16, 32, 0, -1);
      end
      wait_north_idle(10000);
      $display("[%0t] %s: ten-line requests round %0d done", $realtime, test_name, round);
    end
  endtask

  task automatic test_wake_rows();
    start_block();
    wake_rows(6);
    probe_hits(2, 6, 6);
  endtask

  // Register map, reset values, pslverr, FLUSH and SLOT_BUSY
  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] read_data;
    bit error;
    int waits;
    bit [11:0] unmapped [$];
    slot_config_t config_value;
    start_block();

    // Reset values
    apb_check(REG_ID);
    apb_read(REG_CTRL, value);
    if (value !== 32'h0) begin
      fail($sformatf("CTRL reads %08h after reset", value));
    end
    apb_read(REG_STATUS, value);
    if (value !== 32'h6) begin
      fail($sformatf("STATUS reads %08h after reset, expected 00000006", value));
    end
    apb_check(REG_IRQ_STATUS);
    apb_check(REG_IRQ_ENABLE);
    apb_check(REG_RD_ERR_COUNT);
    apb_check(REG_WR_ERR_COUNT);
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 4; k++) begin
        apb_check(REG_SLOT + 12'(16 * s + 4 * k));
      end
    end
    $display("[%0t] %s: reset values checked", $realtime, test_name);

    // Read-write registers with their reserved bits
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 3; k++) begin
        apb_write(REG_SLOT + 12'(16 * s + 4 * k), $urandom, waits);
      end
    end
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFC | 32'($urandom_range(3)), waits);
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 3; k++) begin
        apb_check(REG_SLOT + 12'(16 * s + 4 * k));
      end
    end
    apb_check(REG_IRQ_ENABLE);
    apb_transfer(1, REG_ID, 32'h0, read_data, error, waits);
    apb_check(REG_ID);

    // Unmapped addresses answer pslverr and change nothing
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h200, 12'h204, 12'hFFC, 12'h006, 12'h101};
    foreach (unmapped[k]) begin
      apb_transfer(1, unmapped[k], 32'hFFFF_FFFF, read_data, error, waits);
      if (!error) begin
        fail($sformatf("APB write to unmapped %03h answered without pslverr", unmapped[k]));
      end
      apb_transfer(0, unmapped[k], '0, read_data, error, waits);
      if (!error) begin
        fail($sformatf("APB read of unmapped %03h answered without pslverr", unmapped[k]));
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < 3; k++) begin
        apb_check(REG_SLOT + 12'(16 * s + 4 * k));
      end
    end
    apb_check(REG_IRQ_ENABLE);
    apb_check(REG_ID);
    $display("[%0t] %s: register map and pslverr checked", $realtime, test_name);

    // Slot commits: two back to back, the second waits for the first
    program_slot(1, traffic.make_slot(1, 12, 3, 1, 0, 0));
    program_slot(2, traffic.make_slot(2, 12, 3, 1, 0, 0));
    config_value = traffic.make_slot(3, 12, 3, 0, 1, 0);
    apb_write(REG_SLOT + 12'h30, 32'(config_value.luma_base), waits);
    apb_write(REG_SLOT + 12'h34, 32'(config_value.chroma_base), waits);
    apb_write(REG_SLOT + 12'h38, 32'(config_value.pitch), waits);
    slot_next[3] = config_value;
    slot_in_flight[3] = 1;
    slot_next[4] = config_value;
    slot_in_flight[4] = 1;
    apb_write(REG_SLOT + 12'h3C, encode_format(config_value), waits);
    apb_read(REG_STATUS, value);
    $display("[%0t] %s: STATUS %08h right after a SLOT_FORMAT write", $realtime, test_name, value);
    apb_write(REG_SLOT + 12'h40, 32'(config_value.luma_base), waits);
    apb_write(REG_SLOT + 12'h44, 32'(config_value.chroma_base), waits);
    apb_write(REG_SLOT + 12'h48, 32'(config_value.pitch), waits);
    apb_write(REG_SLOT + 12'h3C, encode_format(config_value), waits);
    apb_write(REG_SLOT + 12'h4C, encode_format(config_value), waits);
    $display("[%0t] %s: back-to-back SLOT_FORMAT write waited %0d cycles", $realtime, test_name, waits);
    do begin
      apb_read(REG_STATUS, value);
    end while (value[0]);
    model.commit_slot(3, config_value);
    model.commit_slot(4, config_value);
    slot_in_flight[3] = 0;
    slot_in_flight[4] = 0;
    apb_check(REG_SLOT + 12'h3C);
    apb_check(REG_SLOT + 12'h4C);
    for (int k = 0; k < 6; k++) begin
      traffic.push_reference(3 + k % 2, 1'(k % 2), 20 * k - 8, 3 * k, 16, 8, 0, -1);
    end
    wait_north_idle(10000);

    // Back-to-back commits, to two slots and twice to one slot, with
    // requests after each. The update crosses as a level handshake through
    // two synchronizer flops each way, and at 1 GHz the pclk half takes less
    // than one apb_clk period, so the second write waits exactly one cycle
    // (SLOT_WAIT_LIMIT).
    for (int slot = 6; slot < 14; slot++) begin
      program_slot(slot, traffic.make_slot(slot, 12, 2, 1, 0, 1));
    end
    for (int trial = 0; trial < 4; trial++) begin
      slot_config_t first;
      slot_config_t second;
      int first_slot;
      int second_slot;
      first_slot = 6 + trial;
      second_slot = trial % 2 ? first_slot : first_slot + 4;
      first = traffic.make_slot(first_slot, 8, 3, trial >= 2, trial % 2, 0);
      second = traffic.make_slot(second_slot, 9, 4, trial >= 2, trial % 2, 0);
      apb_write(REG_SLOT + 12'(16 * first_slot), 32'(first.luma_base), waits);
      apb_write(REG_SLOT + 12'(16 * first_slot) + 12'h4, 32'(first.chroma_base), waits);
      apb_write(REG_SLOT + 12'(16 * first_slot) + 12'h8, 32'(first.pitch), waits);
      if (second_slot != first_slot) begin
        apb_write(REG_SLOT + 12'(16 * second_slot), 32'(second.luma_base), waits);
        apb_write(REG_SLOT + 12'(16 * second_slot) + 12'h4, 32'(second.chroma_base), waits);
        apb_write(REG_SLOT + 12'(16 * second_slot) + 12'h8, 32'(second.pitch), waits);
      end else begin
        second.luma_base = first.luma_base;
        second.chroma_base = first.chroma_base;
        second.pitch = first.pitch;
      end

      // Commit the first slot with requests right behind it
      slot_next[first_slot] = first;
      slot_in_flight[first_slot] = 1;
      apb_write(REG_SLOT + 12'(16 * first_slot) + 12'hC, encode_format(first), waits);
      if (waits != 0) begin
        fail($sformatf("SLOT_FORMAT write of slot %0d with SLOT_BUSY clear waited %0d cycles", first_slot, waits));
      end
      for (int plane = 0; plane < 2; plane++) begin
        traffic.push_reference(first_slot, 1'(plane), 16 * 8 - 6, 2, 16, 6, 0, -1);
      end

      // Commit the second at once: it waits for the first update
      if (trial == 0) begin
        apb_read(REG_STATUS, value);
        if (!value[0]) begin
          fail($sformatf("STATUS %08h right after a SLOT_FORMAT write, SLOT_BUSY clear", value));
        end
      end else begin
        apb_write(REG_SLOT + 12'(16 * second_slot) + 12'hC, encode_format(second), waits);
        $display("[%0t] %s: SLOT_FORMAT of slot %0d right after slot %0d waited %0d cycles", $realtime, test_name,
                 second_slot, first_slot, waits);
        if (waits < 1 || waits > SLOT_WAIT_LIMIT) begin
          fail($sformatf("SLOT_FORMAT write right after another waited %0d cycles, expected 1 to %0d", waits,
                         SLOT_WAIT_LIMIT));
        end
        model.commit_slot(first_slot, first);
        slot_in_flight[first_slot] = 0;
        slot_next[second_slot] = second;
        slot_in_flight[second_slot] = 1;
        apb_read(REG_STATUS, value);
        if (!value[0]) begin
          fail($sformatf("STATUS %08h right after the second SLOT_FORMAT write, SLOT_BUSY clear", value));
        end
        for (int plane = 0; plane < 2; plane++) begin
          traffic.push_reference(first_slot, 1'(plane), 16 * 8 - 6, 2, 16, 6, 0, -1);
          traffic.push_reference(second_slot, 1'(plane), 16 * 8 - 6, 3, 16, 6, 0, -1);
        end
      end
      do begin
        apb_read(REG_STATUS, value);
      end while (value[0]);
      model.commit_slot(first_slot, first);
      slot_in_flight[first_slot] = 0;
      if (trial != 0) begin
        model.commit_slot(second_slot, second);
        slot_in_flight[second_slot] = 0;
      end
      for (int plane = 0; plane < 2; plane++) begin
        traffic.push_reference(first_slot, 1'(plane), 16 * 8 - 6, 2, 16, 6, 0, -1);
        traffic.push_reference(second_slot, 1'(plane), 16 * 9 - 6, 3, 16, 6, 0, -1);
      end
      wait_north_idle(10000);
    end
    $display("[%0t] %s: back-to-back slot commits with requests checked", $realtime, test_name);

    // FLUSH: lines cached, DRAM changed behind the block, flush, read again
    for (int k = 0; k < 8; k++) begin
      traffic.push_reference(1, 1'(k % 2), 16 * k, 4, 16, 8, 0, -1);
    end
    wait_north_idle(10000);
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 8; r++) begin
        bit [39:0] address;
        address = sample_address(model.slots[1], 1'(k % 2), 16 * k, 4 + r);
        u_memory.store.write_beat(address[39:5], u_memory.store.read_beat(address[39:5]) ^ {32{8'h5A}});
        model.image.write_beat(address[39:5], u_memory.store.read_beat(address[39:5]));
      end
    end
    apb_write(REG_CTRL, 32'h1, waits);
    apb_read(REG_CTRL, value);
    $display("[%0t] %s: CTRL %08h right after FLUSH", $realtime, test_name, value);
    begin
      int polls;
      polls = 0;
      while (value[0] && polls < 100) begin
        apb_read(REG_CTRL, value);
        polls++;
      end
      if (value[0]) begin
        fail("CTRL.FLUSH still reads 1 after 100 reads");
      end
    end
    model.invalidate_all();
    for (int k = 0; k < 8; k++) begin
      traffic.push_reference(1, 1'(k % 2), 16 * k, 4, 16, 8, 0, -1);
    end
    wait_north_idle(10000);
    $display("[%0t] %s: FLUSH checked", $realtime, test_name);

    // Error registers: W1C, the enable mask and the interrupt line
    u_memory.read_error_percent = 100;
    traffic.push_reference(2, 0, 0, 0, 8, 2, 0, -1);
    wait_north_idle(10000);
    u_memory.read_error_percent = 0;
    wait_apb(8);
    apb_check(REG_IRQ_STATUS);
    apb_check(REG_RD_ERR_COUNT);
    apb_write(REG_IRQ_ENABLE, 32'h2, waits);
    wait_apb(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high with only a disabled bit in IRQ_STATUS");
    end
    apb_write(REG_IRQ_ENABLE, 32'h1, waits);
    wait_apb(2);
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with RD_ERR set and enabled");
    end
    apb_write(REG_IRQ_STATUS, 32'h2, waits);
    apb_check(REG_IRQ_STATUS);
    apb_write(REG_IRQ_STATUS, 32'h1, waits);
    apb_check(REG_IRQ_STATUS);
    wait_apb(2);
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after IRQ_STATUS was cleared");
    end
    apb_check(REG_RD_ERR_COUNT);
    probe_hits(4, 1, 2);
    test_mode_phase();
  endtask

endmodule
