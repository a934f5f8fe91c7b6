module sag_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sag_pkg::*;
  import sag_ref_model::*;

  // clocks
  real  clk_period = 1.176;
  real  hclk_period = 4.0;
  real  hclk_offset = 0.37;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;
  logic test_mode = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(hclk_offset);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // block pins
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   rsp_valid;
  logic [RSP_FLIT_W-1:0]  rsp_flit;
  logic                   rsp_credit;
  logic                   rsp_sender_ready;
  logic                   dat_valid;
  logic [DAT_HDR_W-1:0]   dat_header;
  logic [LINE_BEAT_W-1:0] dat_data;
  logic                   dat_credit;
  logic                   dat_sender_ready;
  logic                   snp_valid;
  logic [SNP_FLIT_W-1:0]  snp_flit;
  logic                   snp_credit;
  logic                   snp_sender_ready;
  logic                   alloc_valid;
  logic                   alloc_ready;
  logic [ALLOC_W-1:0]     alloc_req;
  logic                   cpl_valid;
  logic [CPL_HDR_W-1:0]   cpl_header;
  logic [LINE_BEAT_W-1:0] cpl_data;
  logic                   cpl_credit;
  logic                   cpl_sender_ready;
  logic                   hsel;
  logic [7:0]             haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic                   hready;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;

  // the bench drives its pins a little after the clock edge, as a register would,
  // so that no input races the block's gated clocks
  logic                   rsp_valid_d = 0;
  logic [RSP_FLIT_W-1:0]  rsp_flit_d = '0;
  logic                   rsp_sender_ready_d = 0;
  logic                   dat_valid_d = 0;
  logic [DAT_HDR_W-1:0]   dat_header_d = '0;
  logic [LINE_BEAT_W-1:0] dat_data_d = '0;
  logic                   dat_sender_ready_d = 0;
  logic                   snp_credit_d = 0;
  logic                   alloc_valid_d = 0;
  logic [ALLOC_W-1:0]     alloc_req_d = '0;
  logic                   cpl_credit_d = 0;

  assign #0.1 rsp_valid = rsp_valid_d;
  assign #0.1 rsp_flit = rsp_flit_d;
  assign #0.1 rsp_sender_ready = rsp_sender_ready_d;
  assign #0.1 dat_valid = dat_valid_d;
  assign #0.1 dat_header = dat_header_d;
  assign #0.1 dat_data = dat_data_d;
  assign #0.1 dat_sender_ready = dat_sender_ready_d;
  assign #0.1 snp_credit = snp_credit_d;
  assign #0.1 alloc_valid = alloc_valid_d;
  assign #0.1 alloc_req = alloc_req_d;
  assign #0.1 cpl_credit = cpl_credit_d;

  sag_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .rsp_valid        (rsp_valid),
    .rsp_flit         (rsp_flit),
    .rsp_credit       (rsp_credit),
    .rsp_sender_ready (rsp_sender_ready),
    .dat_valid        (dat_valid),
    .dat_header       (dat_header),
    .dat_data         (dat_data),
    .dat_credit       (dat_credit),
    .dat_sender_ready (dat_sender_ready),
    .snp_valid        (snp_valid),
    .snp_flit         (snp_flit),
    .snp_credit       (snp_credit),
    .snp_sender_ready (snp_sender_ready),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_req        (alloc_req),
    .cpl_valid        (cpl_valid),
    .cpl_header       (cpl_header),
    .cpl_data         (cpl_data),
    .cpl_credit       (cpl_credit),
    .cpl_sender_ready (cpl_sender_ready),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp)
  );

  sag_port_checks u_checks (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .test_mode        (test_mode),
    .rsp_valid        (rsp_valid),
    .rsp_credit       (rsp_credit),
    .rsp_sender_ready (rsp_sender_ready),
    .dat_valid        (dat_valid),
    .dat_credit       (dat_credit),
    .dat_sender_ready (dat_sender_ready),
    .snp_valid        (snp_valid),
    .snp_flit         (snp_flit),
    .snp_credit       (snp_credit),
    .snp_sender_ready (snp_sender_ready),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .cpl_valid        (cpl_valid),
    .cpl_header       (cpl_header),
    .cpl_credit       (cpl_credit),
    .cpl_sender_ready (cpl_sender_ready),
    .hreadyout        (hreadyout),
    .hresp            (hresp)
  );

  sag_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout)
  );

  // random numbers of the bench's own, so that a seed repeats on any simulator
  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // failures
  bit trace = 0;
  int cyc = 0;
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL: [%s, cycle %0d] %s", test_name, cyc, text);
    $error("%s", text);
  endfunction

  always @(posedge clk)
    cyc <= cyc + 1;

  // reference model
  sag_ref model = new();

  // mesh: RSP and DAT senders
  logic [RSP_FLIT_W-1:0]  rsp_flit_q [$];
  int                     rsp_at_q [$];
  bit                     rsp_error_q [$];
  logic [DAT_HDR_W-1:0]   dat_header_q [$];
  logic [LINE_BEAT_W-1:0] dat_data_q [$];
  int                     dat_at_q [$];
  bit                     dat_error_q [$];
  bit                     rsp_pins_error = 0;
  bit                     dat_pins_error = 0;
  int                     rsp_held = 0;
  int                     dat_held = 0;
  int                     rsp_ready_delay;
  int                     dat_ready_delay;
  int                     rsp_ready_wait = 0;
  int                     dat_ready_wait = 0;

  // the mesh stop sends its oldest due flit on a credit, and the flit reaches the pins mesh_credit_min to
  // mesh_credit_max cycles after the credit, so flits can pass each other
  int                     mesh_credit_min;
  int                     mesh_credit_max;
  logic [RSP_FLIT_W-1:0]  rsp_transit_flit [$];
  bit                     rsp_transit_error [$];
  int                     rsp_transit_at [$];
  logic [DAT_HDR_W-1:0]   dat_transit_header [$];
  logic [LINE_BEAT_W-1:0] dat_transit_data [$];
  bit                     dat_transit_error [$];
  int                     dat_transit_at [$];

  // beats for a free tracker, sent whenever no queued beat is due; the block drops them
  int                     dat_fill;

  // mesh: SNP receiver
  int snp_depth;
  int snp_initial_left = 0;
  int snp_return_q [$];
  int snp_return_min;
  int snp_return_max;
  bit snp_hold;
  int snp_rx_delay;
  int snp_rx_wait = 0;
  bit snp_rx_on = 0;

  // core replies
  int  reply_min;
  int  reply_max;
  int  beat_min;
  int  beat_max;
  int  late_beats;
  bit  random_replies;
  int  nack_percent;
  int  data_percent;
  int  max_nacks;

  // directory: allocation sender and completion receiver
  sag_request           alloc_r_q [$];
  logic [ALLOC_W-1:0]   alloc_bits_q [$];
  int                   alloc_at_q [$];
  bit                   dir_busy [NUM_BANKS * TRACKERS_PER_BANK] = '{default: 0};
  bit                   tag_busy [1 << TAG_W] = '{default: 0};
  int                   serial = 0;
  int                   next_tag = 0;
  int                   last_freed [NUM_BANKS] = '{default: -1};
  int cpl_depth;
  int cpl_initial_left = 0;
  int cpl_return_q [$];
  int cpl_return_min;
  int cpl_return_max;
  bit cpl_hold;
  int cpl_rx_delay;
  int cpl_rx_wait = 0;
  bit cpl_rx_on = 0;
  sag_request release_request;
  bit         env_running = 0;
  int         release_cycle = 0;
  int         ready_cycle = 0;
  int         rsp_held_at_ready = 0;
  int         dat_held_at_ready = 0;

  // checks on the reissue stream
  bit                   strict_groups;
  int                   group_left [$];
  logic [TRACKER_W-1:0] group_id = '0;
  int                   pick_gap;
  int                   last_snp_cycle [NUM_BANKS * TRACKERS_PER_BANK] = '{default: 0};
  int                   last_snp_core [NUM_BANKS * TRACKERS_PER_BANK] = '{default: 0};
  int                   run_start [NUM_BANKS * TRACKERS_PER_BANK] = '{default: 0};
  int                   reissue_floor;
  sag_request           reissue_owner;

  // traffic generators
  bit workload_on;
  int workload_bank = 0;
  int workload_count;
  bit random_banks;
  bit reuse_moved;
  bit random_on;
  int random_rate;
  int random_big_left;
  bit stream_on;

  // statistics
  longint rsp_sent = 0;
  longint dat_sent = 0;
  longint rsp_stalls = 0;
  longint dat_stalls = 0;
  longint rsp_starved = 0;
  longint snp_seen = 0;
  longint cpl_beat0_seen = 0;
  longint cpl_seen = 0;
  longint lines_seen = 0;
  longint allocs_taken = 0;
  longint busy_sum = 0;
  int     last_rsp_cycle = 0;
  int     last_dat_cycle = 0;
  int     last_snp_seen = 0;
  int     last_alloc_cycle = 0;
  int     last_cpl_cycle = 0;

  // requests
  function automatic sag_request new_request(int id, int count);
    sag_request r;
    int t;
    r = new(serial);
    serial++;
    r.normal_id = TRACKER_W'(id);
    r.count = count;
    do begin
      t = next_tag;
      next_tag = (next_tag + 1) % (1 << TAG_W);
    end while (tag_busy[t]);
    tag_busy[t] = 1;
    r.tag = TAG_W'(t);
    r.header = {32'(r.serial), 29'(rnd())};
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < LINE_BEAT_W / 32; w++)
        r.data[b][w * 32 +: 32] = rnd();
    dir_busy[id] = 1;
    return r;
  endfunction

  // the directory often takes back the tracker that was freed last
  function automatic int free_id(int bank);
    int candidates [$];
    if (last_freed[bank] >= 0 && !dir_busy[last_freed[bank]] && chance(50))
      return last_freed[bank];
    for (int i = 0; i < NORMAL_PER_BANK; i++)
      if (!dir_busy[bank * TRACKERS_PER_BANK + i])
        candidates.push_back(bank * TRACKERS_PER_BANK + i);
    if (candidates.size() == 0)
      return -1;
    return candidates[range(0, candidates.size() - 1)];
  endfunction

  // a bank with a free normal tracker, chosen at random; -1 when every one is busy
  function automatic int open_bank();
    int banks [$];
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int i = 0; i < NORMAL_PER_BANK; i++)
        if (!dir_busy[bank * TRACKERS_PER_BANK + i]) begin
          banks.push_back(bank);
          break;
        end
    if (banks.size() == 0)
      return -1;
    return banks[range(0, banks.size() - 1)];
  endfunction

  // a request with count distinct random cores; null when the bank has no free tracker
  function automatic sag_request make_request(int bank, int count, int id = -1);
    sag_request r;
    logic [NUM_CORES-1:0] used;
    int core;
    int order [NUM_CORES];
    if (id < 0)
      id = free_id(bank);
    if (id < 0 || dir_busy[id])
      return null;
    r = new_request(id, count);
    if (count > 24) begin
      foreach (order[i])
        order[i] = i;
      for (int i = NUM_CORES - 1; i > 0; i--) begin
        int j;
        int swap;
        j = range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < count; i++)
        r.cores.push_back(order[i]);
    end
    else begin
      used = '0;
      for (int i = 0; i < count; i++) begin
        do
          core = range(0, NUM_CORES - 1);
        while (used[core]);
        used[core] = 1;
        r.cores.push_back(core);
      end
    end
    return r;
  endfunction

  function automatic sag_request make_request_on(int bank, int cores [$], int id = -1);
    sag_request r;
    if (id < 0)
      id = free_id(bank);
    if (id < 0 || dir_busy[id])
      return null;
    r = new_request(id, cores.size());
    r.cores = cores;
    return r;
  endfunction

  function automatic void send(sag_request r, int delay = 0);
    alloc_r_q.push_back(r);
    alloc_bits_q.push_back(r.alloc_bits());
    alloc_at_q.push_back(cyc + delay);
  endfunction

  // an allocation that the block must drop
  function automatic void send_bad_alloc(int id, int count, int delay = 0);
    sag_request r;
    r = new(serial);
    serial++;
    r.expect_drop = 1;
    r.normal_id = TRACKER_W'(id);
    r.count = count;
    r.tag = TAG_W'(rnd());
    r.header = {32'(r.serial), 29'(rnd())};
    alloc_r_q.push_back(r);
    alloc_bits_q.push_back(r.alloc_bits());
    alloc_at_q.push_back(cyc + delay);
  endfunction

  // mesh sender queues
  function automatic void push_rsp(logic [TRACKER_W-1:0] id, int core, int kind, int at, bit error = 0);
    rsp_flit_q.push_back({16'(rnd()), 32'(rnd()), 2'(kind), 7'(core), id});
    rsp_at_q.push_back(at);
    rsp_error_q.push_back(error);
  endfunction

  function automatic void push_dat(logic [TRACKER_W-1:0] id, int beat, logic [LINE_BEAT_W-1:0] data, int at, bit error = 0);
    dat_header_q.push_back({24'(rnd()), 1'(beat), id});
    dat_data_q.push_back(data);
    dat_at_q.push_back(at);
    dat_error_q.push_back(error);
  endfunction

  function automatic byte random_kind(sag_request r);
    if (r.nacks_given < max_nacks && chance(nack_percent))
      return REPLY_NACK;
    if (!r.data_promised && chance(data_percent)) begin
      case (range(0, 9))
        0: return REPLY_DATA_LATE;
        1, 2, 3: return REPLY_DATA_EARLY;
        default: return REPLY_ACK_DATA;
      endcase
    end
    return REPLY_ACK;
  endfunction

  // one core answers one snoop of r that carried tracker id; earliest is the first edge that may drive it
  function automatic void schedule_reply(sag_request r, int core, logic [TRACKER_W-1:0] id, int earliest, int at);
    byte kind;
    int beat_at;
    if (r.script[core].size() > 0)
      kind = r.script[core].pop_front();
    else if (random_replies)
      kind = random_kind(r);
    else
      kind = REPLY_ACK;
    if (kind == REPLY_NONE)
      return;
    push_rsp(id, core, kind == REPLY_DATA_EARLY || kind == REPLY_DATA_LATE ? 1 : int'(kind), at);
    if (kind == REPLY_NACK)
      r.nacks_given++;
    if (kind == REPLY_ACK_DATA || kind == REPLY_DATA_EARLY || kind == REPLY_DATA_LATE) begin
      r.data_promised = 1;
      for (int beat = 0; beat < 2; beat++) begin
        case (kind)
          REPLY_DATA_EARLY: beat_at = at - range(1, 12);
          REPLY_DATA_LATE: beat_at = at + late_beats + beat;
          default: beat_at = at + range(beat_min, beat_max);
        endcase
        if (beat_at < earliest)
          beat_at = earliest;
        push_dat(id, beat, r.data[beat], beat_at);
      end
    end
  endfunction

  function automatic int reply_time(sag_request r, int core, int earliest, bit reissue);
    if (!reissue && r.reply_at[core] >= 0)
      return r.reply_at[core] < earliest ? earliest : r.reply_at[core];
    if (reissue && r.reissue_delay >= 0)
      return earliest + r.reissue_delay;
    return earliest + range(reply_min, reply_max);
  endfunction

  // block outputs
  function automatic void take_snp(int c);
    sag_request r;
    string error;
    int core;
    logic [TRACKER_W-1:0] id;
    core = int'(snp_flit[6:0]);
    id = snp_flit[13:7];

    // one pick's flits stay together, in ascending core order
    if (strict_groups && model.by_header.exists(snp_flit[74:14])) begin
      r = model.by_header[snp_flit[74:14]];
      if (group_left.size() == 0) begin
        for (int i = 0; i < NUM_CORES; i++)
          if (r.nacked[i])
            group_left.push_back(i);
        group_id = id;
      end
      if (group_left.size() == 0 || group_id != id || group_left[0] != core)
        fail($sformatf("reissue to core %0d with tracker %0d, expected core %0d with tracker %0d (one pick, all NACKed cores, ascending)",
                       core, id, group_left.size() > 0 ? group_left[0] : -1, group_id));
      else
        void'(group_left.pop_front());
    end
    if (pick_gap > 0 && last_snp_cycle[id] > 0 && core <= last_snp_core[id] && c - run_start[id] < pick_gap)
      fail($sformatf("tracker %0d reissued to core %0d after core %0d within %0d cycles of its pick's first flit",
                     id, core, last_snp_core[id], c - run_start[id]));
    if (!(last_snp_cycle[id] > 0 && core > last_snp_core[id] && c - last_snp_cycle[id] < 8))
      run_start[id] = c;
    last_snp_cycle[id] = c;
    last_snp_core[id] = core;

    // a NACK that found no other NACK of its request waiting needs a new retry entry, so a whole backoff
    if (reissue_floor > 0 && model.by_header.exists(snp_flit[74:14])) begin
      r = model.by_header[snp_flit[74:14]];
      if (r.nacked[core] && r.nack_alone[core] && c - r.nack_at[core] < reissue_floor)
        fail($sformatf("%s: core %0d reissued %0d cycles after its NACK, the idle block needs %0d", r.name(), core,
                       c - r.nack_at[core], reissue_floor));
    end

    // a test that reissues one request only names it, and every flit must carry the header of its allocation
    if (reissue_owner != null) begin
      if (snp_flit[74:14] != reissue_owner.header)
        fail($sformatf("SNP flit to core %0d with tracker %0d carries header %h, %s was allocated with %h", core, id,
                       snp_flit[74:14], reissue_owner.name(), reissue_owner.header));
    end

    if (trace)
      $display("[%0d] SNP core %0d tracker %0d attempt %0d", c, core, id, snp_flit[79:75]);
    error = model.snp(snp_flit, c, r);
    if (error != "") begin
      fail(error);
      return;
    end
    snp_seen++;
    last_snp_seen = c;
    snp_return_q.push_back(c + range(snp_return_min, snp_return_max));

    // the answer lands after the completion, when the block must drop it
    if (r.late_answer_at >= 0)
      push_rsp(id, core, REPLY_NACK, r.late_answer_at > c ? r.late_answer_at : c + 2, 1);
    else if (!r.done)
      schedule_reply(r, core, id, c, reply_time(r, core, c, 1));
  endfunction

  function automatic void take_cpl(int c);
    sag_request r;
    string error;
    int freed;
    if (trace)
      $display("[%0d] CPL tag %03h tracker %0d status %0d beat %0d last %0d nacks %0d escalated %0d", c, cpl_header[11:0],
               cpl_header[18:12], cpl_header[20:19], cpl_header[21], cpl_header[22], cpl_header[30:23], cpl_header[31]);
    error = model.cpl(cpl_header, cpl_data, c, r, freed);
    if (error != "") begin
      fail(error);
      return;
    end
    last_cpl_cycle = c;
    if (!cpl_header[21])
      cpl_beat0_seen++;
    if (cpl_header[22]) begin
      cpl_seen++;
      if (cpl_header[20:19] == 2'd1)
        lines_seen++;
      cpl_return_q.push_back(c + range(cpl_return_min, cpl_return_max));
      if (freed >= 0) begin
        dir_busy[freed] = 0;
        last_freed[freed / TRACKERS_PER_BANK] = freed;

        // the directory takes a moved request's normal tracker back at once
        if (reuse_moved && cpl_header[20:19] == 2'd2)
          send(make_request(freed / TRACKERS_PER_BANK, 0, freed));
      end
      if (r.done)
        tag_busy[r.tag] = 0;
    end
  endfunction

  function automatic void take_alloc(int c);
    sag_request r;
    logic [ALLOC_W-1:0] bits;
    bit taken;
    r = alloc_r_q.pop_front();
    bits = alloc_bits_q.pop_front();
    void'(alloc_at_q.pop_front());
    taken = model.alloc(r, bits, c);
    allocs_taken++;
    last_alloc_cycle = c;
    if (taken == r.expect_drop)
      fail($sformatf("allocation of tracker %0d: the testbench expected %s, the reference model %s it",
                     bits[6:0], r.expect_drop ? "a drop" : "a take", taken ? "takes" : "drops"));
    if (!taken)
      return;
    foreach (r.cores[i])
      schedule_reply(r, r.cores[i], r.normal_id, c, reply_time(r, r.cores[i], c, 0));
  endfunction

  // traffic generators
  function automatic void workload_step();
    sag_request r;
    int bank;
    for (int i = 0; i < NUM_BANKS && alloc_r_q.size() < 2; i++) begin
      if (random_banks) begin
        bank = open_bank();
        if (bank < 0)
          break;
      end
      else
        bank = workload_bank;
      r = make_request(bank, workload_count);
      workload_bank = (workload_bank + 1) % NUM_BANKS;
      if (r != null) begin
        if (workload_count > 0) begin
          r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
          r.script[r.cores[1]].push_back(REPLY_ACK);
        end
        send(r);
      end
    end
  endfunction

  function automatic void random_step();
    sag_request r;
    int count;
    int pick;
    if (alloc_r_q.size() >= 2 || !chance(random_rate))
      return;
    pick = range(0, 99);
    if (pick < 5)
      count = 0;
    else if (pick < 85)
      count = range(1, 4);
    else if (pick < 99 || random_big_left == 0)
      count = range(5, 20);
    else begin
      count = NUM_CORES;
      random_big_left--;
    end
    r = make_request(range(0, NUM_BANKS - 1), count);
    if (r != null)
      send(r);
  endfunction

  // an allocation in every cycle, each to a free normal tracker with a count of 0 or 1
  function automatic void stream_step();
    sag_request r;
    int bank;
    while (alloc_r_q.size() < 2) begin
      bank = open_bank();
      if (bank < 0)
        return;
      r = make_request(bank, range(0, 1));
      if (r == null)
        return;
      send(r);
    end
  endfunction

  // mesh and directory models, reset together with the block
  task automatic env_reset();
    rsp_valid_d <= 0;
    rsp_flit_d <= '0;
    dat_valid_d <= 0;
    dat_header_d <= '0;
    dat_data_d <= '0;
    alloc_valid_d <= 0;
    alloc_req_d <= '0;
    snp_credit_d <= 0;
    cpl_credit_d <= 0;
    rsp_sender_ready_d <= 0;
    dat_sender_ready_d <= 0;
    rsp_flit_q.delete();
    rsp_at_q.delete();
    rsp_error_q.delete();
    dat_header_q.delete();
    dat_data_q.delete();
    dat_at_q.delete();
    dat_error_q.delete();
    dat_fill = -1;
    alloc_r_q.delete();
    alloc_bits_q.delete();
    alloc_at_q.delete();
    snp_return_q.delete();
    cpl_return_q.delete();
    rsp_held = 0;
    dat_held = 0;
    rsp_transit_flit.delete();
    rsp_transit_error.delete();
    rsp_transit_at.delete();
    dat_transit_header.delete();
    dat_transit_data.delete();
    dat_transit_error.delete();
    dat_transit_at.delete();
    snp_rx_on = 0;
    cpl_rx_on = 0;
    group_left.delete();
    foreach (dir_busy[i])
      dir_busy[i] = 0;
    foreach (tag_busy[i])
      tag_busy[i] = 0;
    foreach (last_snp_cycle[i])
      last_snp_cycle[i] = 0;
    model.reset();
    env_running = 0;
  endtask

  task automatic env_release();
    env_running = 1;
    release_cycle = cyc;
    ready_cycle = -1;
    rsp_ready_wait = rsp_ready_delay;
    dat_ready_wait = dat_ready_delay;
    snp_rx_wait = snp_rx_delay;
    cpl_rx_wait = cpl_rx_delay;
    snp_initial_left = snp_depth;
    cpl_initial_left = cpl_depth;
    if (rsp_ready_wait == 0)
      rsp_sender_ready_d <= 1;
    if (dat_ready_wait == 0)
      dat_sender_ready_d <= 1;
    snp_rx_on = snp_rx_wait == 0;
    cpl_rx_on = cpl_rx_wait == 0;

    // the directory offers an allocation in the first cycle after the reset
    if (release_request != null) begin
      send(release_request);
      alloc_valid_d <= 1;
      alloc_req_d <= release_request.alloc_bits();
      release_request = null;
    end
  endtask

  task automatic env_cycle();
    int c;
    int pick;
    int due;
    c = cyc;

    // what the block shows this cycle, before what it takes
    if (snp_valid)
      take_snp(c);
    if (cpl_valid)
      take_cpl(c);
    if (alloc_ready && ready_cycle < 0) begin
      ready_cycle = c;
      rsp_held_at_ready = rsp_held;
      dat_held_at_ready = dat_held;
    end

    // what the block takes this cycle
    if (alloc_valid && alloc_ready)
      take_alloc(c);
    if (rsp_valid) begin
      string error;
      bit dropped;
      if (trace)
        $display("[%0d] RSP tracker %0d core %0d kind %0d", c, rsp_flit[6:0], rsp_flit[13:7], rsp_flit[15:14]);
      error = model.rsp(rsp_flit, c, dropped);
      if (error != "")
        fail(error);
      if (dropped != rsp_pins_error)
        fail($sformatf("RSP flit %h: the reference model %s it", rsp_flit[15:0], dropped ? "drops" : "takes"));
      last_rsp_cycle = c;
    end
    if (dat_valid) begin
      bit dropped;
      if (trace)
        $display("[%0d] DAT tracker %0d beat %0d", c, dat_header[6:0], dat_header[7]);
      model.dat(dat_header, dat_data, c, dropped);
      if (dropped != dat_pins_error)
        fail($sformatf("DAT beat %h: the reference model %s it", dat_header[7:0], dropped ? "drops" : "takes"));
      last_dat_cycle = c;
    end
    if (rsp_credit)
      rsp_held++;
    if (dat_credit)
      dat_held++;
    for (int i = 0; i < NUM_BANKS * TRACKERS_PER_BANK; i++)
      busy_sum += longint'(dir_busy[i]);

    // our own ends leave reset
    if (!rsp_sender_ready && rsp_ready_wait > 0) begin
      rsp_ready_wait--;
      if (rsp_ready_wait == 0)
        rsp_sender_ready_d <= 1;
    end
    if (!dat_sender_ready && dat_ready_wait > 0) begin
      dat_ready_wait--;
      if (dat_ready_wait == 0)
        dat_sender_ready_d <= 1;
    end
    if (!snp_rx_on) begin
      snp_rx_wait--;
      snp_rx_on = snp_rx_wait <= 0;
    end
    if (!cpl_rx_on) begin
      cpl_rx_wait--;
      cpl_rx_on = cpl_rx_wait <= 0;
    end

    // traffic
    if (workload_on)
      workload_step();
    if (random_on)
      random_step();
    if (stream_on)
      stream_step();

    // RSP sender
    pick = -1;
    foreach (rsp_at_q[i])
      if (rsp_at_q[i] <= c) begin
        pick = i;
        break;
      end
    if (pick >= 0 && rsp_held > 0 && rsp_sender_ready) begin
      rsp_transit_flit.push_back(rsp_flit_q[pick]);
      rsp_transit_error.push_back(rsp_error_q[pick]);
      rsp_transit_at.push_back(c + range(mesh_credit_min, mesh_credit_max) - 1);
      rsp_flit_q.delete(pick);
      rsp_at_q.delete(pick);
      rsp_error_q.delete(pick);
      rsp_held--;
    end
    else if (pick >= 0)
      rsp_stalls++;
    else
      rsp_starved++;
    pick = -1;
    foreach (rsp_transit_at[i])
      if (rsp_transit_at[i] <= c && (pick < 0 || rsp_transit_at[i] < rsp_transit_at[pick]))
        pick = i;
    rsp_valid_d <= 0;
    if (pick >= 0) begin
      rsp_valid_d <= 1;
      rsp_flit_d <= rsp_transit_flit[pick];
      rsp_pins_error <= rsp_transit_error[pick];
      rsp_transit_flit.delete(pick);
      rsp_transit_error.delete(pick);
      rsp_transit_at.delete(pick);
      rsp_sent++;
    end

    // DAT sender
    pick = -1;
    foreach (dat_at_q[i])
      if (dat_at_q[i] <= c) begin
        pick = i;
        break;
      end
    if (pick >= 0 && dat_held > 0 && dat_sender_ready) begin
      dat_transit_header.push_back(dat_header_q[pick]);
      dat_transit_data.push_back(dat_data_q[pick]);
      dat_transit_error.push_back(dat_error_q[pick]);
      dat_transit_at.push_back(c + range(mesh_credit_min, mesh_credit_max) - 1);
      dat_header_q.delete(pick);
      dat_data_q.delete(pick);
      dat_at_q.delete(pick);
      dat_error_q.delete(pick);
      dat_held--;
    end
    else if (pick >= 0)
      dat_stalls++;
    due = pick;
    pick = -1;
    foreach (dat_transit_at[i])
      if (dat_transit_at[i] <= c && (pick < 0 || dat_transit_at[i] < dat_transit_at[pick]))
        pick = i;
    dat_valid_d <= 0;
    if (pick >= 0) begin
      dat_valid_d <= 1;
      dat_header_d <= dat_transit_header[pick];
      dat_data_d <= dat_transit_data[pick];
      dat_pins_error <= dat_transit_error[pick];
      dat_transit_header.delete(pick);
      dat_transit_data.delete(pick);
      dat_transit_error.delete(pick);
      dat_transit_at.delete(pick);
      dat_sent++;
    end
    else if (due < 0 && dat_fill >= 0 && dat_held > 0 && dat_sender_ready) begin
      dat_valid_d <= 1;
      dat_header_d <= {24'(rnd()), 1'(rnd()), TRACKER_W'(dat_fill)};
      dat_data_d <= {8{rnd()}};
      dat_pins_error <= 1;
      dat_held--;
      dat_sent++;
    end

    // allocation, held until taken
    if (!(alloc_valid && !alloc_ready)) begin
      if (alloc_r_q.size() > 0 && alloc_at_q[0] <= c) begin
        alloc_valid_d <= 1;
        alloc_req_d <= alloc_bits_q[0];
      end
      else
        alloc_valid_d <= 0;
    end

    // SNP credits back to the block
    snp_credit_d <= 0;
    if (snp_rx_on && snp_sender_ready) begin
      if (snp_initial_left > 0) begin
        snp_credit_d <= 1;
        snp_initial_left--;
      end
      else if (!snp_hold && snp_return_q.size() > 0 && snp_return_q[0] <= c) begin
        snp_credit_d <= 1;
        void'(snp_return_q.pop_front());
      end
    end

    // completion credits back to the block
    cpl_credit_d <= 0;
    if (cpl_rx_on && cpl_sender_ready) begin
      if (cpl_initial_left > 0) begin
        cpl_credit_d <= 1;
        cpl_initial_left--;
      end
      else if (!cpl_hold && cpl_return_q.size() > 0 && cpl_return_q[0] <= c) begin
        cpl_credit_d <= 1;
        void'(cpl_return_q.pop_front());
      end
    end
  endtask

  // release must fall between clock edges, which every test arranges
  always @(posedge clk or negedge rst_n or posedge rst_n) begin
    if (!rst_n)
      env_reset();
    else if (!env_running)
      env_release();
    else
      env_cycle();
  end

  // helpers for tests
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  function automatic bit env_idle();
    return model.active() == 0 && alloc_r_q.size() == 0 && rsp_at_q.size() == 0 && dat_at_q.size() == 0 &&
           rsp_transit_at.size() == 0 && dat_transit_at.size() == 0 &&
           !alloc_valid && !rsp_valid && !dat_valid && snp_return_q.size() == 0 && cpl_return_q.size() == 0 &&
           snp_initial_left == 0 && cpl_initial_left == 0 && !snp_credit && !cpl_credit;
  endfunction

  function automatic void report_stuck();
    foreach (model.by_tag[t]) begin
      sag_request r;
      r = model.by_tag[t];
      $display("  stuck: %s count %0d acks %0d beats %0d data %0d nacks %0d waiting reissue %h moved %0d unanswered %0d/%0d",
               r.name(), r.count, r.acks, r.beats, r.ack_data_seen, r.nacks, r.nacked, r.moved,
               r.unanswered_normal, r.unanswered_reserved);
    end
    $display("  queues: alloc %0d rsp %0d dat %0d; credits held rsp %0d dat %0d; credits owed snp %0d cpl %0d",
             alloc_r_q.size(), rsp_at_q.size(), dat_at_q.size(), rsp_held, dat_held,
             snp_return_q.size() + snp_initial_left, cpl_return_q.size() + cpl_initial_left);
  endfunction

  task automatic wait_idle(int limit, string what);
    int start;
    start = cyc;
    while (!env_idle()) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        report_stuck();
        fail($sformatf("%s: requests still in flight after %0d cycles", what, limit));
        return;
      end
    end
    clocks(4);
  endtask

  task automatic wait_done(sag_request r, int limit, string what);
    int start;
    start = cyc;
    while (!r.done) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        report_stuck();
        fail($sformatf("%s: %s not complete after %0d cycles", what, r.name(), limit));
        return;
      end
    end
  endtask

  // alloc_ready rises after the NACK masks are cleared
  task automatic wait_block_ready(string what);
    int start;
    start = cyc;
    while (!(env_running && ready_cycle >= 0)) begin
      @(posedge clk);
      if (cyc - start > 400) begin
        fail($sformatf("%s: alloc_ready did not rise", what));
        return;
      end
    end
    if (ready_cycle - release_cycle < 32 || ready_cycle - release_cycle > 48)
      fail($sformatf("%s: alloc_ready rose %0d cycles after rst_n, expected about 36", what, ready_cycle - release_cycle));
  endtask

  // last edge of each clock
  realtime clk_edge_at = 0;
  realtime hclk_edge_at = 0;

  always @(posedge clk or negedge clk)
    clk_edge_at = $realtime;

  always @(posedge hclk or negedge hclk)
    hclk_edge_at = $realtime;

  function automatic bit near_edge(realtime last, real period);
    return $realtime - last < 0.05 || last + period / 2.0 - $realtime < 0.05;
  endfunction

  // a reset pin that moves in the time step of a clock edge leaves the order of the synchronizer and the checks
  // free, so an instant within 0.05 ns of an edge of either clock is moved on by 0.15 ns
  task automatic clear_of_edges();
    while (near_edge(clk_edge_at, clk_period) || near_edge(hclk_edge_at, hclk_period))
      #(0.15);
  endtask

  // rst_n is asserted now and released after length nanoseconds
  task automatic core_reset(real length, bit alloc_first = 0);
    sag_request r;
    rst_n = 0;
    #(length);
    if (alloc_first) begin
      release_request = new(serial);
      serial++;
      r = release_request;
      r.normal_id = TRACKER_W'(5);
      r.count = 1;
      r.tag = 12'h5a5;
      r.header = {32'(r.serial), 29'(rnd())};
      r.cores.push_back(range(0, NUM_CORES - 1));
    end
    rst_n = 1;
    if (alloc_first) begin
      dir_busy[5] = 1;
      tag_busy[12'h5a5] = 1;
    end
  endtask

  // registers
  logic [31:0] read_value = '0;

  task automatic expect_register(logic [7:0] addr, logic [31:0] expected, string what);
    u_ahb.read(addr, read_value);
    if (read_value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, read_value, expected));
  endtask

  // a settings write, then STATUS at once, then until the core uses it
  task automatic write_setting(logic [7:0] addr, int value, bit wait_in_use = 1);
    logic [31:0] status;
    logic [31:0] stream [$];
    int clear_at;
    if (addr == CSR_THRESHOLD && (value & 8'hff) < model.threshold)
      model.threshold = value & 8'hff;
    u_ahb.write_read(addr, 32'(value), CSR_STATUS, status);
    if (!status[1])
      fail($sformatf("STATUS bit 1 clear right after a write of %0d to %02h", value, addr));
    if (!wait_in_use)
      return;
    u_ahb.read_stream(CSR_STATUS, 40, stream);
    clear_at = -1;
    foreach (stream[i])
      if (!stream[i][1] && clear_at < 0)
        clear_at = i;
      else if (stream[i][1] && clear_at >= 0)
        fail("STATUS bit 1 set again without a write");
    if (clear_at < 0)
      fail($sformatf("STATUS bit 1 still set 40 hclk cycles after a write to %02h", addr));
    if (addr == CSR_THRESHOLD)
      model.threshold = value & 8'hff;
    if (addr == CSR_BACKOFF)
      model.backoff = value & 8'hff;
  endtask

  task automatic check_counters(string what, bit exact_escalation = 0);
    logic [31:0] value;
    hclocks(20);
    expect_register(CSR_CPL_CNT, 32'(model.cpl_count), {what, ", CPL_COUNT"});
    u_ahb.read(CSR_NACK_CNT, value);
    if (longint'(value) < model.nack_count || longint'(value) > model.nack_count + model.nack_errors)
      fail($sformatf("%s: NACK_COUNT reads %0d, expected %0d (or up to %0d more for dropped NACKs)", what, value,
                     model.nack_count, model.nack_errors));
    expect_register(CSR_SNP_CNT, 32'(model.snp_count), {what, ", SNP_COUNT"});
    expect_register(CSR_MOVE_CNT, 32'(model.move_count), {what, ", MOVE_COUNT"});
    u_ahb.read(CSR_ESC_CNT, value);
    if (exact_escalation ? longint'(value) != model.esc_groups : longint'(value) < model.esc_groups)
      fail($sformatf("%s: ESC_COUNT reads %0d, %0d reissuing picks of reserved trackers were seen", what, value, model.esc_groups));
    expect_register(CSR_ERR_CNT, 32'(model.err_count), {what, ", ERR_COUNT"});
  endtask

  // NACK on the pins to the first reissued flit, on an otherwise idle block
  task automatic probe_backoff(int bank, int nack_at, output int latency);
    sag_request r;
    int core;
    core = range(0, NUM_CORES - 1);
    r = make_request_on(bank, '{core});
    if (r == null) begin
      fail("no free tracker for a probe");
      return;
    end
    r.script[core].push_back(REPLY_NACK);
    r.script[core].push_back(REPLY_ACK);
    r.reply_at[core] = nack_at;
    send(r);
    wait_done(r, 2000, "backoff probe");
    latency = r.first_snp_cycle - r.first_nack_cycle;
  endtask

  // every normal tracker of a bank NACKed again right after its reissue
  task automatic renack_sweep(int bank);
    sag_request r;
    int a;
    int b;
    for (int t = 0; t < NORMAL_PER_BANK; t++) begin
      a = (7 * t + 32 * bank) % NUM_CORES;
      b = (a + 64) % NUM_CORES;
      r = make_request_on(bank, '{a, b}, bank * TRACKERS_PER_BANK + t);
      r.script[a].push_back(REPLY_NACK);
      r.script[a].push_back(REPLY_NACK);
      r.script[a].push_back(REPLY_ACK);
      r.reply_at[a] = cyc + 2;
      r.reply_at[b] = cyc + 4;
      r.reissue_delay = 0;
      send(r);
      wait_done(r, 1000, $sformatf("second NACK right after the reissue, tracker %0d", r.normal_id));
      if (r.reissues != 2)
        fail($sformatf("%s reissued %0d snoops, expected 2", r.name(), r.reissues));
    end
  endtask

  // every normal tracker of a bank moved once, with or without its line, after an answer that holds the first pick back
  task automatic move_sweep(int bank, int backoff_latency);
    sag_request r;
    int a;
    int b;
    int c;
    int t0;
    for (int t = 0; t < NORMAL_PER_BANK; t++) begin
      a = (5 * t + 32 * bank) % NUM_CORES;
      b = (a + 40) % NUM_CORES;
      c = (a + 80) % NUM_CORES;
      t0 = cyc + 4;
      r = make_request_on(bank, '{a, b, c}, bank * TRACKERS_PER_BANK + t);
      case (t % 3)
        0: r.script[a].push_back(REPLY_DATA_EARLY);
        1: r.script[a].push_back(REPLY_ACK);
        default: r.script[a].push_back(REPLY_ACK_DATA);
      endcase
      r.reply_at[a] = t0 + backoff_latency + 20;
      foreach (r.cores[i])
        if (i > 0) begin
          r.script[r.cores[i]].push_back(REPLY_NACK);
          r.script[r.cores[i]].push_back(REPLY_ACK);
          r.reply_at[r.cores[i]] = t0 + i;
        end
      r.reissue_delay = 2;
      send(r);
      wait_done(r, 2000, $sformatf("move of tracker %0d", r.normal_id));
      if (!r.moved_cpl_seen)
        fail($sformatf("%s with two NACKs at THRESHOLD 1 was not moved", r.name()));
    end
  endtask

  // every normal tracker of a bank moved after eight or more late answers, so that its count of unanswered snoops
  // passes 8 on its way to zero; the first pick comes before the answers and must wait for them
  task automatic wide_move_sweep(int bank, int backoff_latency);
    sag_request r;
    int cores [$];
    int count;
    int t0;
    int late;
    int start;
    int quiet_at;
    for (int t = 0; t < NORMAL_PER_BANK; t++) begin
      count = t % 3 == 0 ? 34 : 10;
      cores.delete();
      for (int i = 0; i < count; i++)
        cores.push_back((3 * t + 32 * bank + i) % NUM_CORES);
      t0 = cyc + 4;
      late = t0 + backoff_latency + 20;
      r = make_request_on(bank, cores, bank * TRACKERS_PER_BANK + t);
      for (int i = 0; i < count; i++) begin
        if (i < 2) begin
          r.script[cores[i]].push_back(REPLY_NACK);
          r.script[cores[i]].push_back(REPLY_ACK);
          r.reply_at[cores[i]] = t0 + i;
        end
        else begin
          r.script[cores[i]].push_back(i == 2 && t % 2 == 1 ? REPLY_ACK_DATA : REPLY_ACK);
          r.reply_at[cores[i]] = late;
        end
      end
      r.reissue_delay = 2;
      send(r);

      // once the last late answer is on the pins the request is quiet, and a later pick must move it
      quiet_at = -1;
      start = cyc;
      while (!r.moved_cpl_seen && !r.done && cyc - start < 3000 && !(quiet_at >= 0 && cyc - quiet_at > 200)) begin
        @(posedge clk);
        if (quiet_at < 0 && r.acks == count - 2)
          quiet_at = r.last_input_cycle;
      end
      if (!r.moved_cpl_seen)
        fail($sformatf("%s not moved %0d cycles after its last late answer made it quiet, with two NACKs at THRESHOLD 1",
                       r.name(), quiet_at < 0 ? -1 : cyc - quiet_at));
      wait_done(r, 3000, $sformatf("move of tracker %0d after %0d late answers", r.normal_id, count - 2));
    end
  endtask

  int copy_windows = 0;

  // two moves in one bank, the second while the first copy is held back by beats; after the first copy the
  // line buffer is free for one cycle, and the second moved completion must still wait for its own copy
  task automatic copy_race(int bank, int normal);
    sag_request first;
    sag_request second;
    sag_request again;
    int base;
    int t0;
    int start;
    int gap_end;

    // the first move takes the highest normal tracker, so the second wins the completion pick
    again = null;
    base = bank * TRACKERS_PER_BANK;
    t0 = cyc + 10;
    first = make_request_on(bank, '{10, 11, 12}, base + NORMAL_PER_BANK - 1);
    second = make_request_on(bank, '{20, 21, 22}, base + normal);
    first.script[10].push_back(REPLY_DATA_EARLY);
    second.script[20].push_back(REPLY_DATA_EARLY);
    for (int i = 1; i < 3; i++) begin
      first.script[10 + i].push_back(REPLY_NACK);
      first.script[10 + i].push_back(REPLY_ACK);
      second.script[20 + i].push_back(REPLY_NACK);
      second.script[20 + i].push_back(REPLY_ACK);
      first.reply_at[10 + i] = t0 + i;
      second.reply_at[20 + i] = t0 + 2 + i;
    end
    first.reply_at[10] = t0;
    second.reply_at[20] = t0;
    first.reissue_delay = 2;
    second.reissue_delay = 2;
    send(first);
    send(second);

    // dropped beats hold the first copy back until the second request has moved
    @(posedge clk);
    #(0.2);
    dat_fill = base + (normal + 1) % (NORMAL_PER_BANK - 1);
    start = cyc;
    while (!second.reserved_known && cyc - start < 1000)
      @(posedge clk);
    if (!second.reserved_known) begin
      dat_fill = -1;
      fail($sformatf("%s was not moved behind %s", second.name(), first.name()));
      return;
    end

    // five free cycles: the first copy, then one cycle for a completion read
    #(0.2);
    dat_fill = -1;
    clocks(5);
    #(0.2);
    dat_fill = base + (normal + 1) % (NORMAL_PER_BANK - 1);

    // the directory takes the normal tracker back at once, and its new beats must not reach the second copy
    gap_end = cyc;
    while (cyc - gap_end < 60) begin
      if (again != null) begin
        if (again.beats == 2)
          break;
      end
      @(posedge clk);
      #(0.2);
      if (again == null && second.moved_cpl_seen)
        again = reallocate(second);
    end
    clocks(3);
    #(0.2);
    dat_fill = -1;
    if (first.moved_cpl_seen)
      copy_windows++;
    start = cyc;
    while (!second.moved_cpl_seen && cyc - start < 1000)
      @(posedge clk);
    if (again == null && second.moved_cpl_seen)
      again = reallocate(second);
    wait_done(second, 1000, "second move of a copy race");
    wait_done(first, 1000, "first move of a copy race");
    if (again != null)
      wait_done(again, 1000, "tracker taken back in a copy race");
    if (!first.moved || !second.moved)
      fail($sformatf("copy race on tracker %0d: moves %0d and %0d", normal, first.moved, second.moved));
  endtask

  function automatic sag_request reallocate(sag_request r);
    sag_request again;
    again = make_request_on(int'(r.normal_id) / TRACKERS_PER_BANK, '{30}, int'(r.normal_id));
    if (again == null) begin
      fail($sformatf("tracker %0d not free after its moved completion", r.normal_id));
      return null;
    end
    again.script[30].push_back(REPLY_DATA_EARLY);
    again.reply_at[30] = cyc;
    send(again);
    return again;
  endfunction

  // tests
  // sustained workload: two responses and two beats per line, spread over the banks
  task automatic test_workload();
    int warm;
    int window;
    int start;
    longint rsp0, dat0, lines0, busy0, stalls0, dstalls0, starved0;
    real start_ns;
    longint rsp_n, dat_n, lines_n;
    warm = 1500;
    window = 4000;
    reply_min = 20;
    reply_max = 20;
    beat_min = 0;
    beat_max = 0;
    cpl_return_min = 1;
    cpl_return_max = 1;
    workload_on = 1;
    clocks(warm);

    rsp0 = rsp_sent;
    dat0 = dat_sent;
    lines0 = lines_seen;
    busy0 = busy_sum;
    stalls0 = rsp_stalls + dat_stalls;
    starved0 = rsp_starved;
    start = cyc;
    start_ns = $realtime;
    clocks(window);
    rsp_n = rsp_sent - rsp0;
    dat_n = dat_sent - dat0;
    lines_n = lines_seen - lines0;
    $display("FIGURE window_start_ns %0d", int'(start_ns));
    $display("FIGURE window_end_ns %0d", int'($realtime));
    $display("FIGURE rsp_flits_per_kcycle %0d", (rsp_n * 1000 + window / 2) / window);
    $display("FIGURE dat_beats_per_kcycle %0d", (dat_n * 1000 + window / 2) / window);
    $display("FIGURE cpl_lines_per_kcycle %0d", (lines_n * 1000 + window / 2) / window);
    $display("FIGURE trackers_in_flight %0d", (busy_sum - busy0) / (cyc - start));
    $display("workload window cycles %0d to %0d: %0d RSP flits, %0d DAT beats, %0d lines, %0d credit waits, %0d cycles without a flit ready",
             start, cyc, rsp_n, dat_n, lines_n, rsp_stalls + dat_stalls - stalls0, rsp_starved - starved0);
    if (rsp_stalls + dat_stalls != stalls0)
      fail($sformatf("the mesh waited %0d cycles for RSP or DAT credits in the window", rsp_stalls + dat_stalls - stalls0));
    if (rsp_n < window - 2 || dat_n < window - 2)
      fail($sformatf("the block took %0d RSP flits and %0d DAT beats in %0d cycles", rsp_n, dat_n, window));
    if (lines_n < window / 2 - 8)
      fail($sformatf("the block sent %0d lines in %0d cycles", lines_n, window));

    workload_on = 0;
    wait_idle(5000, "workload drain");
    check_counters("workload", 1);
  endtask

  // last response on the pins to the first completion beat on the pins
  task automatic test_latency();
    sag_request r;
    int latency;
    int worst;
    int t0;
    worst = 0;
    beat_min = 3;
    beat_max = 3;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int kind = 0; kind < 3; kind++) begin
        t0 = cyc + 30;
        r = make_request(bank, kind == 1 ? 2 : 1);
        case (kind)
          0: r.script[r.cores[0]].push_back(REPLY_ACK);
          1: begin
            r.script[r.cores[0]].push_back(REPLY_DATA_EARLY);
            r.script[r.cores[1]].push_back(REPLY_ACK);
            r.reply_at[r.cores[1]] = t0 + 10;
          end
          default: r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
        endcase
        r.reply_at[r.cores[0]] = t0;
        send(r);
        wait_done(r, 500, "latency probe");
        latency = r.cpl_cycle - r.last_input_cycle;
        $display("latency bank %0d, last input %s: %0d cycles", bank, kind == 2 ? "DAT beat" : "RSP flit", latency);
        if (latency > worst)
          worst = latency;
        clocks(20);
      end

      // responses in the cycle right after the allocation
      r = make_request(bank, 2);
      r.script[r.cores[0]].push_back(REPLY_DATA_EARLY);
      r.reply_at[r.cores[0]] = 0;
      r.reply_at[r.cores[1]] = 0;
      send(r);
      wait_done(r, 200, "responses right after the allocation");
      if (r.last_input_cycle - r.alloc_cycle > 4)
        $display("note: responses reached the pins %0d cycles after the allocation", r.last_input_cycle - r.alloc_cycle);
      clocks(20);

      // a count of zero completes at once
      r = make_request(bank, 0);
      send(r);
      wait_done(r, 200, "count zero");
      $display("latency bank %0d, count zero: %0d cycles from the allocation", bank, r.cpl_cycle - r.alloc_cycle);
      clocks(20);
    end
    $display("FIGURE cpl_latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("completion latency %0d cycles, the limit is 10", worst));
    if (worst != 8)
      $display("note: completion latency %0d cycles, the pipeline table gives 8", worst);
    wait_idle(1000, "latency");
    check_counters("latency", 1);
  endtask

  // reissue order, BACKOFF and a NACK storm over all banks
  task automatic test_nack();
    sag_request r;
    sag_request storm [$];
    int t0;
    int l16;
    int latency;
    int write_cycle;
    int backoffs [3];
    int nacks;
    int start;
    longint seen0;
    sag_request age [$];
    sag_request older;
    int age_banks [8];

    // two NACKs of one request, reissued as one pick in ascending order
    strict_groups = 1;
    t0 = cyc + 10;
    r = make_request_on(1, '{77, 5, 9});
    r.script[77].push_back(REPLY_NACK);
    r.script[77].push_back(REPLY_ACK);
    r.script[5].push_back(REPLY_NACK);
    r.script[5].push_back(REPLY_ACK);
    r.script[9].push_back(REPLY_ACK);
    foreach (r.cores[i])
      r.reply_at[r.cores[i]] = t0;
    send(r);
    wait_done(r, 1000, "reissue order");
    if (r.reissues != 2)
      fail($sformatf("%s reissued %0d snoops, expected 2", r.name(), r.reissues));

    // BACKOFF moves the reissue by exactly its change, from 16 hclk cycles after the write
    probe_backoff(0, cyc + 10, l16);
    $display("NACK to reissue at BACKOFF 16: %0d cycles", l16);
    if (l16 <= 16)
      fail($sformatf("reissue %0d cycles after the NACK at BACKOFF 16", l16));

    // a second retry entry of one tracker would reissue a NACK that came after the first pick too early
    reissue_floor = l16;
    fork
      renack_sweep(0);
      renack_sweep(1);
      renack_sweep(2);
      renack_sweep(3);
    join
    reissue_floor = 0;
    wait_idle(1000, "second NACKs");
    backoffs = '{4, 40, 100};
    foreach (backoffs[i]) begin
      write_setting(CSR_BACKOFF, backoffs[i], 0);
      write_cycle = cyc;
      probe_backoff(i % NUM_BANKS, write_cycle + int'(16.0 * hclk_period / clk_period) + 2, latency);
      $display("NACK to reissue at BACKOFF %0d: %0d cycles", backoffs[i], latency);
      if (latency - l16 != backoffs[i] - 16)
        fail($sformatf("BACKOFF %0d gives a reissue %0d cycles after the NACK, %0d at BACKOFF 16", backoffs[i], latency, l16));
      model.backoff = backoffs[i];
    end
    wait_idle(1000, "backoff");
    write_setting(CSR_BACKOFF, 16);
    age_banks = '{3, 1, 2, 0, 2, 3, 0, 1};
    seen0 = snp_seen;

    // the oldest ready entry is picked first: entries wait for SNP credits, then all become ready together
    snp_hold = 1;
    t0 = cyc + 10;
    for (int i = 0; i < snp_depth; i++) begin
      r = make_request(i % NUM_BANKS, 1);
      r.script[r.cores[0]].push_back(REPLY_NACK);
      r.script[r.cores[0]].push_back(REPLY_ACK);
      r.reply_at[r.cores[0]] = t0;
      send(r);
    end
    start = cyc;
    while (snp_seen < seen0 + snp_depth && cyc - start < 1000)
      @(posedge clk);
    t0 = cyc + 10;
    age.delete();
    foreach (age_banks[i]) begin
      r = make_request(age_banks[i], 1);
      r.script[r.cores[0]].push_back(REPLY_NACK);
      r.script[r.cores[0]].push_back(REPLY_ACK);
      r.reply_at[r.cores[0]] = t0 + 6 * i;
      age.push_back(r);
      send(r);
    end
    clocks(6 * $size(age_banks) + 3 * l16);
    snp_hold = 0;
    wait_idle(3000, "age order");
    for (int i = 0; i < age.size(); i++) begin
      r = age[i];
      $display("age order: %s NACKed at %0d, reissued at %0d", r.name(), r.first_nack_cycle, r.first_snp_cycle);
    end
    for (int i = 1; i < age.size(); i++) begin
      older = age[i - 1];
      r = age[i];
      if (r.first_snp_cycle <= older.first_snp_cycle)
        fail($sformatf("entry of %s, NACKed %0d cycles after %s, was picked first", r.name(),
                       r.first_nack_cycle - older.first_nack_cycle, older.name()));
    end

    // storm: 48 trackers NACKed within a backoff, more than the queue holds
    write_setting(CSR_THRESHOLD, 255);
    write_setting(CSR_BACKOFF, 200);
    snp_return_min = 2;
    snp_return_max = 6;
    t0 = cyc + 60;
    nacks = 0;
    seen0 = snp_seen;
    for (int i = 0; i < 48; i++) begin
      r = make_request(i % NUM_BANKS, 3);
      for (int j = 0; j < 3; j++) begin
        r.reply_at[r.cores[j]] = t0 + 3 * i;
        if (j <= i % 3) begin
          r.script[r.cores[j]].push_back(REPLY_NACK);
          nacks++;
          if (j == 0 && i % 5 == 0) begin
            r.script[r.cores[j]].push_back(REPLY_NACK);
            nacks++;
          end
        end
        r.script[r.cores[j]].push_back(REPLY_ACK);
      end
      storm.push_back(r);
      send(r);
    end
    wait_idle(20000, "NACK storm");
    foreach (storm[i]) begin
      r = storm[i];
      if (!r.done)
        fail($sformatf("%s of the storm did not complete", r.name()));
    end
    $display("storm: %0d NACKs, %0d reissued snoops", nacks, snp_seen - seen0);
    if (snp_seen - seen0 != nacks)
      fail($sformatf("storm: %0d NACKs but %0d reissued snoops", nacks, snp_seen - seen0));

    // THRESHOLD 255 never escalates
    write_setting(CSR_BACKOFF, 8);
    r = make_request_on(2, '{40, 41});
    repeat (6)
      r.script[40].push_back(REPLY_NACK);
    r.script[40].push_back(REPLY_ACK);
    send(r);
    wait_done(r, 3000, "threshold 255");
    if (r.moved || r.nacks != 6)
      fail($sformatf("%s at THRESHOLD 255: moved %0d with %0d NACKs", r.name(), r.moved, r.nacks));
    strict_groups = 0;

    // forty NACKs of one request saturate the attempt field at 31
    t0 = cyc + 10;
    r = make_request(2, 40);
    foreach (r.cores[i]) begin
      r.script[r.cores[i]].push_back(REPLY_NACK);
      r.script[r.cores[i]].push_back(REPLY_ACK);
      r.reply_at[r.cores[i]] = t0;
    end
    send(r);
    wait_done(r, 3000, "attempt saturation");
    if (r.nacks != 40 || r.reissues != 40)
      fail($sformatf("%s: %0d NACKs and %0d reissues, expected 40 of each", r.name(), r.nacks, r.reissues));

    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    wait_idle(1000, "nack");
    check_counters("nack", 1);
  endtask

  // a second NACK of a tracker swept over every cycle around its pick
  task automatic test_nack_race();
    sag_request t;
    sag_request u;
    int l24;
    int t0;
    int a;
    int b;
    int late_picks;
    write_setting(CSR_BACKOFF, 24);
    probe_backoff(0, cyc + 10, l24);
    $display("NACK to reissue at BACKOFF 24: %0d cycles; sweeping offsets 0 to %0d", l24, l24 + 8);
    pick_gap = 12;
    for (int order = 0; order < 2; order++) begin
      for (int k = 0; k <= l24 + 8; k++) begin
        a = order == 0 ? 3 : 10;
        b = order == 0 ? 10 : 3;
        t0 = cyc + 12;
        t = make_request_on(k % NUM_BANKS, '{a, b});
        t.script[a].push_back(REPLY_NACK);
        t.script[a].push_back(REPLY_ACK);
        t.script[b].push_back(REPLY_NACK);
        t.script[b].push_back(REPLY_ACK);
        t.reply_at[a] = t0;
        t.reply_at[b] = t0 + k;

        // another row of the same mask macro NACKed beside it
        u = make_request_on(k % NUM_BANKS, '{20});
        u.script[20].push_back(REPLY_NACK);
        u.script[20].push_back(REPLY_ACK);
        u.reply_at[20] = t0 + k + 1;
        send(t);
        send(u);
        wait_done(t, 2000, $sformatf("second NACK at offset %0d", k));
        wait_done(u, 2000, $sformatf("neighbour NACK at offset %0d", k));
        if (t.reissues != 2)
          fail($sformatf("offset %0d: %s reissued %0d snoops, expected 2", k, t.name(), t.reissues));
      end
    end
    pick_gap = 0;

    // a completion meets its own retry entry: core 30 is snooped beyond the count of two and NACKs, and the
    // acknowledgements of cores 5 and 6 complete the request before, at or after the pick
    late_picks = 0;
    for (int k = 0; k <= l24 + 8; k++) begin
      t0 = cyc + 12;
      t = make_request_on(k % NUM_BANKS, '{5, 6});
      t.reply_at[5] = t0 + 1;
      t.reply_at[6] = t0 + k;
      t.strays = 1;
      t.late_answer_at = t0 + k + 16;
      send(t);
      push_rsp(t.normal_id, 30, 2, t0);
      wait_done(t, 2000, $sformatf("completion at offset %0d from its retry", k));
      clocks(LATE_REISSUE_CYCLES + 4);
      if (t.reissues > 0)
        late_picks++;

      // an answer from a core that was not snooped leaves the tracker undefined, and whether the NACK bit of a
      // core beyond the count outlives the request is not specified, so this check is not in the listed runs
      if ($test$plusargs("stale_mask")) begin
        u = make_request_on(k % NUM_BANKS, '{7}, int'(t.normal_id));
        u.script[7].push_back(REPLY_NACK);
        u.script[7].push_back(REPLY_ACK);
        send(u);
        wait_done(u, 2000, $sformatf("tracker after a completion at offset %0d from its retry", k));
      end
    end
    $display("completion against its retry: %0d of %0d offsets reissued before the completion", late_picks, l24 + 9);

    // a complete request whose completion waits for a credit still has its retry cancelled
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cpl_hold = 1;
      for (int i = 0; i < cpl_depth + 4; i++)
        send(make_request(bank, 0));
      clocks(100);
      t0 = cyc + 12;
      t = make_request_on(bank, '{5});
      t.reply_at[5] = t0 + 2;
      t.strays = 1;
      t.late_answer_at = t0 + l24 + 40;
      send(t);
      push_rsp(t.normal_id, 30, 2, t0);
      clocks(l24 + 40);
      cpl_hold = 0;
      wait_done(t, 2000, $sformatf("completion held back by credits in bank %0d", bank));
      wait_idle(1000, "completions held back by credits");

      // the NACK bit of the core beyond the count is left over, so the tracker is not used again
      dir_busy[t.normal_id] = 1;
    end
    write_setting(CSR_BACKOFF, 16);
    wait_idle(1000, "nack race");
    check_counters("nack race", 1);
  endtask

  // ACK_DATA lines in other banks that fill the DAT channel ahead of a late beat
  task automatic filler_lines(int bank_a, int bank_b, int count, int at);
    sag_request r;
    for (int i = 0; i < count; i++) begin
      r = make_request(i % 2 ? bank_b : bank_a, 1);
      r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
      r.reply_at[r.cores[0]] = at;
      send(r);
    end
  endtask

  task automatic test_escalation();
    sag_request r;
    sag_request again;
    sag_request q [3];
    int l12;
    int t0;
    int start;
    int bound;
    int moves;

    // one completion credit, returned only after the last beat
    snp_depth = 3;
    cpl_depth = 1;
    cpl_return_min = 3;
    cpl_return_max = 6;
    @(posedge clk);
    #(0.2);
    core_reset(10 * clk_period);
    wait_block_ready("escalation reset");
    write_setting(CSR_THRESHOLD, 1);
    write_setting(CSR_BACKOFF, 12);
    probe_backoff(0, cyc + 10, l12);
    model.strict_moves = 1;
    strict_groups = 1;

    // a core NACKs again after the move, twice
    t0 = cyc + 10;
    r = make_request_on(0, '{20, 7, 90});
    repeat (3)
      r.script[20].push_back(REPLY_NACK);
    r.script[20].push_back(REPLY_ACK);
    r.script[7].push_back(REPLY_NACK);
    r.script[7].push_back(REPLY_ACK);
    r.script[90].push_back(REPLY_ACK);
    r.reply_at[20] = t0;
    r.reply_at[7] = t0 + 1;
    r.reply_at[90] = t0 + 2;
    send(r);
    start = cyc;
    while (!r.moved_cpl_seen && cyc - start < 1000)
      @(posedge clk);
    if (!r.moved_cpl_seen)
      fail($sformatf("%s with two NACKs at THRESHOLD 1 was not moved", r.name()));

    // the directory takes the normal tracker back at once
    again = make_request_on(0, '{33}, int'(r.normal_id));
    if (again == null)
      fail("normal tracker not free after its moved completion");
    else begin
      again.script[33].push_back(REPLY_NACK);
      again.script[33].push_back(REPLY_ACK);
      send(again);
    end
    wait_done(r, 2000, "escalated request");
    if (again != null)
      wait_done(again, 1000, "reallocated tracker");
    if (r.nacks != 4 || !r.reserved_known || r.moved_cpl_cycle >= r.done_cycle)
      fail($sformatf("%s: %0d NACKs, reserved tracker seen %0d, moved at %0d, done at %0d", r.name(), r.nacks,
                     r.reserved_known, r.moved_cpl_cycle, r.done_cycle));
    wait_idle(1000, "escalation after the move");
    check_counters("escalation, NACK after the move", 1);

    // a data beat still in the mesh holds the move back
    late_beats = 120;
    t0 = cyc + 20;
    filler_lines(2, 3, 30, t0);
    r = make_request_on(1, '{50, 60, 70});
    r.script[50].push_back(REPLY_NACK);
    r.script[50].push_back(REPLY_ACK);
    r.script[60].push_back(REPLY_DATA_LATE);
    r.script[70].push_back(REPLY_NACK);
    r.script[70].push_back(REPLY_ACK);
    r.reply_at[60] = t0;
    r.reply_at[50] = t0 + 1;
    r.reply_at[70] = t0 + 2;
    send(r);
    wait_done(r, 3000, "move behind late beats");
    if (!r.moved)
      fail($sformatf("%s was not moved after its beats arrived", r.name()));

    // beats of an acknowledgement under the reserved tracker, late
    t0 = cyc + 20;
    filler_lines(0, 3, 30, t0 + 30);
    r = make_request_on(2, '{11, 12});
    r.script[11].push_back(REPLY_NACK);
    r.script[11].push_back(REPLY_DATA_LATE);
    r.script[12].push_back(REPLY_NACK);
    r.script[12].push_back(REPLY_ACK);
    r.reply_at[11] = t0;
    r.reply_at[12] = t0 + 1;
    send(r);
    wait_done(r, 3000, "late beats after the move");
    if (!r.moved)
      fail($sformatf("%s was not moved", r.name()));
    wait_idle(3000, "escalation with late beats");

    // three requests for two reserved trackers; the moved ones NACK again in place
    t0 = cyc + 10;
    for (int i = 0; i < 3; i++) begin
      r = make_request_on(3, '{2 * i + 40, 2 * i + 41});
      foreach (r.cores[j]) begin
        r.script[r.cores[j]].push_back(REPLY_NACK);
        if (i < 2) begin
          r.script[r.cores[j]].push_back(REPLY_NACK);
          r.script[r.cores[j]].push_back(REPLY_NACK);
        end
        r.script[r.cores[j]].push_back(REPLY_ACK);
        r.reply_at[r.cores[j]] = t0 + 2 * i + j;
      end
      if (i < 2)
        r.reissue_delay = 80;
      q[i] = r;
      send(r);
    end
    moves = 0;
    foreach (q[i]) begin
      r = q[i];
      wait_done(r, 5000, "reserved trackers exhausted");
      moves += int'(r.moved);
    end
    if (moves != 2)
      fail($sformatf("%0d of three requests moved with two reserved trackers", moves));
    wait_idle(3000, "reserved trackers exhausted");

    // two cores NACK out of phase: the request escalates within one round trip
    t0 = cyc + 10;
    r = make_request_on(0, '{100, 101});
    r.script[100].push_back(REPLY_NACK);
    r.script[100].push_back(REPLY_NACK);
    r.script[100].push_back(REPLY_ACK);
    r.script[101].push_back(REPLY_NACK);
    r.script[101].push_back(REPLY_ACK);
    r.reply_at[100] = t0;
    r.reply_at[101] = t0 + l12 + 12;
    r.reissue_delay = 40;
    send(r);
    wait_done(r, 3000, "alternating NACKs");
    bound = r.reissue_delay + 2 * l12 + 30;
    if (!r.moved_cpl_seen)
      fail($sformatf("%s with alternating NACKs never moved", r.name()));
    else begin
      $display("alternating NACKs: moved %0d cycles after passing THRESHOLD (bound %0d)", r.moved_cpl_cycle - r.over_cycle, bound);
      if (r.moved_cpl_cycle - r.over_cycle > bound)
        fail($sformatf("%s moved %0d cycles after passing THRESHOLD, more than one round trip (%0d)", r.name(),
                       r.moved_cpl_cycle - r.over_cycle, bound));
    end

    wait_idle(3000, "alternating NACKs");

    // a moved completion held until its copy is done, for every normal tracker that can lose the pick race
    for (int t = 0; t < NORMAL_PER_BANK - 1; t++)
      copy_race(0, t);
    $display("copy races: %0d of %0d first moved completions sent between the copies", copy_windows, NORMAL_PER_BANK - 1);
    wait_idle(1000, "copy races");
    check_counters("copy races", 1);

    // every normal tracker of every bank moved once
    reissue_floor = l12;
    fork
      move_sweep(0, l12);
      move_sweep(1, l12);
      move_sweep(2, l12);
      move_sweep(3, l12);
    join
    reissue_floor = 0;

    // moves that wait for eight or more answers, on every normal tracker
    fork
      wide_move_sweep(0, l12);
      wide_move_sweep(1, l12);
      wide_move_sweep(2, l12);
      wide_move_sweep(3, l12);
    join

    model.strict_moves = 0;
    strict_groups = 0;
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    wait_idle(1000, "escalation");
    check_counters("escalation", 1);
  endtask

  // rst_n alone in mid-traffic, at its minimum length and longer
  task automatic test_core_reset();
    int start;
    logic [31:0] value;
    snp_depth = 2;
    cpl_depth = 2;
    snp_return_min = 1;
    snp_return_max = 8;
    cpl_return_min = 1;
    cpl_return_max = 8;
    write_setting(CSR_THRESHOLD, 2);
    write_setting(CSR_BACKOFF, 10);
    random_replies = 1;
    nack_percent = 25;
    random_rate = 40;
    random_on = 1;
    for (int i = 0; i < 4; i++) begin
      clocks(300 + range(0, 200));
      start = cyc;
      while (cyc - start < 400 && !(cyc - last_rsp_cycle < 16 && cyc - last_dat_cycle < 16 && cyc - last_snp_seen < 16 &&
                                    cyc - last_alloc_cycle < 16 && cyc - last_cpl_cycle < 16))
        @(posedge clk);
      $display("core reset %0d at cycle %0d: last RSP %0d, DAT %0d, SNP %0d, allocation %0d, completion %0d cycles ago, %0d requests in flight",
               i, cyc, cyc - last_rsp_cycle, cyc - last_dat_cycle, cyc - last_snp_seen, cyc - last_alloc_cycle,
               cyc - last_cpl_cycle, model.active());
      #(0.05 + range(0, 100) * clk_period / 130.0);
      core_reset(i % 2 == 0 ? 8 * clk_period : (8 + range(1, 20)) * clk_period, 1);
      wait_block_ready($sformatf("core reset %0d", i));
      if (rsp_held_at_ready != RSP_CREDITS || dat_held_at_ready != DAT_CREDITS)
        fail($sformatf("when alloc_ready rose after core reset %0d the mesh held %0d RSP and %0d DAT credits", i,
                       rsp_held_at_ready, dat_held_at_ready));
    end
    clocks(500);
    random_on = 0;
    wait_idle(10000, "after core resets");
    if (rsp_held != RSP_CREDITS || dat_held != DAT_CREDITS)
      fail($sformatf("at rest the mesh holds %0d RSP and %0d DAT credits", rsp_held, dat_held));
    check_counters("after core resets", 0);
    expect_register(CSR_THRESHOLD, 32'd2, "THRESHOLD after core resets");
    expect_register(CSR_BACKOFF, 32'd10, "BACKOFF after core resets");
  endtask

  // a core reset of minimum length; the edges after the release of rst_n at which snp_sender_ready and
  // cpl_sender_ready are first seen high, and the cycles from the release to alloc_ready
  task automatic timed_core_reset(bit bypass, output int snp_edge, output int cpl_edge, output int alloc_delay);
    int edge_count;
    test_mode = bypass;
    @(posedge clk);
    #(0.2);
    core_reset(8 * clk_period);
    snp_edge = -1;
    cpl_edge = -1;
    edge_count = 0;
    while ((snp_edge < 0 || cpl_edge < 0) && edge_count < 10) begin
      @(posedge clk);
      edge_count++;
      #(0.2);
      if (snp_sender_ready && snp_edge < 0)
        snp_edge = edge_count;
      if (cpl_sender_ready && cpl_edge < 0)
        cpl_edge = edge_count;
    end
    wait_block_ready($sformatf("core reset with test_mode %0d", bypass));
    alloc_delay = ready_cycle - release_cycle;
  endtask

  // the two ends of each credit channel leave reset in different cycles
  task automatic test_sender_ready();
    sag_request r;
    longint stalls0;
    longint seen0;
    int t0;
    int snp_edge;
    int cpl_edge;
    int alloc_delay;
    int bypass_snp_edge;
    int bypass_cpl_edge;
    int bypass_alloc_delay;
    for (int i = 0; i <= 10; i++) begin
      rsp_ready_delay = i == 0 ? 0 : i + 2;
      dat_ready_delay = (i * 7) % 11 + 1;
      snp_rx_delay = (i * 3) % 11;
      cpl_rx_delay = 10 - i;
      snp_depth = 2 + i % 3;
      cpl_depth = 1 + i % 3;
      @(posedge clk);
      #(0.1 + 0.05 * i);
      core_reset(8 * clk_period);
      wait_block_ready($sformatf("sender ready offsets %0d", i));
      clocks(16);
      if (rsp_held != RSP_CREDITS || dat_held != DAT_CREDITS)
        fail($sformatf("mesh ready %0d/%0d cycles late: it holds %0d RSP and %0d DAT credits", rsp_ready_delay,
                       dat_ready_delay, rsp_held, dat_held));

      // full rate at once
      beat_min = 0;
      beat_max = 0;
      stalls0 = rsp_stalls + dat_stalls;
      t0 = cyc + 50;
      for (int j = 0; j < 40; j++) begin
        r = make_request(j % NUM_BANKS, 1);
        r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
        r.reply_at[r.cores[0]] = t0;
        send(r);
      end
      wait_idle(2000, "burst after reset");
      if (rsp_stalls + dat_stalls != stalls0)
        fail($sformatf("offsets %0d: the mesh waited %0d cycles for credits in a burst", i, rsp_stalls + dat_stalls - stalls0));

      // the block uses exactly its SNP credits
      snp_hold = 1;
      seen0 = snp_seen;
      t0 = cyc + 10;
      for (int j = 0; j < 8; j++) begin
        r = make_request(j % NUM_BANKS, 1);
        r.script[r.cores[0]].push_back(REPLY_NACK);
        r.script[r.cores[0]].push_back(REPLY_ACK);
        r.reply_at[r.cores[0]] = t0 + j;
        send(r);
      end
      clocks(150);
      if (snp_seen - seen0 != snp_depth)
        fail($sformatf("offsets %0d: the block sent %0d SNP flits on %0d credits", i, snp_seen - seen0, snp_depth));
      snp_hold = 0;
      wait_idle(2000, "SNP credits after reset");

      // and exactly its completion credits
      cpl_hold = 1;
      seen0 = cpl_beat0_seen;
      t0 = cyc + 10;
      for (int j = 0; j < 8; j++) begin
        r = make_request(j % NUM_BANKS, 1);
        r.reply_at[r.cores[0]] = t0 + j;
        send(r);
      end
      clocks(80);
      if (cpl_beat0_seen - seen0 != cpl_depth)
        fail($sformatf("offsets %0d: the block sent %0d completions on %0d credits", i, cpl_beat0_seen - seen0, cpl_depth));
      cpl_hold = 0;
      wait_idle(2000, "completion credits after reset");
    end
    rsp_ready_delay = 0;
    dat_ready_delay = 0;
    snp_rx_delay = 0;
    cpl_rx_delay = 0;

    // the ready outputs are registers of the core, so they rise one edge after the core leaves reset: at the third
    // edge after rst_n rises through the two-flop synchronizer, and at the first with test_mode bypassing it
    timed_core_reset(0, snp_edge, cpl_edge, alloc_delay);
    timed_core_reset(1, bypass_snp_edge, bypass_cpl_edge, bypass_alloc_delay);
    $display("release of rst_n to snp_sender_ready, cpl_sender_ready and alloc_ready: edges %0d, %0d and %0d cycles, with test_mode high %0d, %0d and %0d",
             snp_edge, cpl_edge, alloc_delay, bypass_snp_edge, bypass_cpl_edge, bypass_alloc_delay);
    if (snp_edge != 3 || cpl_edge != 3)
      fail($sformatf("snp_sender_ready rose at edge %0d and cpl_sender_ready at edge %0d after rst_n, expected the third",
                     snp_edge, cpl_edge));
    if (bypass_snp_edge != 1 || bypass_cpl_edge != 1)
      fail($sformatf("with test_mode high snp_sender_ready rose at edge %0d and cpl_sender_ready at edge %0d after rst_n, expected the first",
                     bypass_snp_edge, bypass_cpl_edge));
    if (alloc_delay - bypass_alloc_delay != 2)
      fail($sformatf("alloc_ready rose %0d cycles after rst_n, and %0d with test_mode high bypassing the synchronizer",
                     alloc_delay, bypass_alloc_delay));

    // traffic after the bypassed reset, still in test mode
    t0 = cyc + 10;
    for (int j = 0; j < 8; j++) begin
      r = make_request(j % NUM_BANKS, 2);
      r.script[r.cores[0]].push_back(j % 2 ? REPLY_NACK : REPLY_ACK_DATA);
      r.script[r.cores[0]].push_back(REPLY_ACK);
      r.reply_at[r.cores[0]] = t0 + j;
      send(r);
    end
    wait_idle(2000, "traffic after a core reset with test_mode high");
    @(posedge clk);
    #(0.2);
    test_mode = 0;
    check_counters("sender ready", 1);
  endtask

  // hresetn for its minimum length with a write inside it, then transfers at the first three edges after it;
  // the first two are ignored, so their THRESHOLD writes must not land, and the third is taken
  task automatic ahb_reset(int first, logic [31:0] value, output logic [31:0] result);
    real delta;
    bit writes [$];
    logic [7:0] addrs [$];
    logic [31:0] wdata [$];
    logic [31:0] rdata [$];
    delta = 0.3 + range(0, 30) / 10.0;
    @(posedge hclk);
    #(delta);
    hresetn = 0;
    u_ahb.write(CSR_THRESHOLD, 32'd9);
    writes = '{1, 1};
    addrs = '{CSR_THRESHOLD, CSR_THRESHOLD};
    wdata = '{32'h31, 32'h32};
    case (first)
      0: begin
        writes.push_back(0);
        addrs.push_back(CSR_THRESHOLD);
      end
      1: begin
        writes.push_back(1);
        addrs.push_back(CSR_BACKOFF);
      end
      default: begin
        writes.push_back(0);
        addrs.push_back(CSR_CPL_CNT);
      end
    endcase
    wdata.push_back(value);
    fork
      begin
        @(posedge hclk);
        #(delta);
        hresetn = 1;
      end
      u_ahb.pipeline(writes, addrs, wdata, rdata);
    join
    result = rdata[2];
    expect_register(CSR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD after writes at the first two edges after hresetn");
  endtask

  // with test_mode high hresetn acts directly: a write during it is ignored, and the transfers at the first
  // three edges after it are all taken
  task automatic ahb_reset_bypassed();
    bit writes [$];
    logic [7:0] addrs [$];
    logic [31:0] wdata [$];
    logic [31:0] rdata [$];
    @(posedge hclk);
    #(1.0);
    test_mode = 1;
    @(posedge hclk);
    #(1.0);
    hresetn = 0;
    u_ahb.write(CSR_THRESHOLD, 32'd9);
    writes = '{1, 0, 1};
    addrs = '{CSR_THRESHOLD, CSR_THRESHOLD, CSR_BACKOFF};
    wdata = '{32'h31, 32'h0, 32'h33};
    fork
      begin
        @(posedge hclk);
        #(1.0);
        hresetn = 1;
      end
      u_ahb.pipeline(writes, addrs, wdata, rdata);
    join
    if (rdata[1] !== 32'h31)
      fail($sformatf("with test_mode high THRESHOLD written at the first edge after hresetn reads %08h at the second", rdata[1]));
    expect_register(CSR_THRESHOLD, 32'h31, "THRESHOLD written at the first edge after hresetn with test_mode high");
    expect_register(CSR_BACKOFF, 32'h33, "BACKOFF written at the third edge after hresetn with test_mode high");
    @(posedge hclk);
    #(1.0);
    test_mode = 0;
    hclocks(20);
    model.threshold = 32'h31;
    model.backoff = 32'h33;
  endtask

  task automatic test_ahb_reset();
    sag_request r;
    logic [31:0] value;
    int l16;
    int l60;
    int latency;
    int release_at;
    probe_backoff(0, cyc + 10, l16);

    // settings written in traffic, then hresetn in traffic
    random_replies = 1;
    nack_percent = 20;
    random_rate = 30;
    random_on = 1;
    clocks(200);
    write_setting(CSR_THRESHOLD, 2);
    write_setting(CSR_BACKOFF, 50);
    clocks(200);
    ahb_reset(0, 0, value);
    if (value !== 32'(THRESHOLD_DEFAULT))
      fail($sformatf("THRESHOLD read at the third edge after hresetn: %08h", value));
    expect_register(CSR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD after hresetn");
    expect_register(CSR_BACKOFF, 32'(BACKOFF_DEFAULT), "BACKOFF after hresetn");
    hclocks(20);
    model.threshold = THRESHOLD_DEFAULT;
    clocks(200);
    ahb_reset(1, 32'd30, value);
    expect_register(CSR_BACKOFF, 32'd30, "BACKOFF written at the third edge after hresetn");
    clocks(200);
    random_on = 0;
    wait_idle(8000, "traffic across hresetn");
    check_counters("traffic across hresetn", 0);

    // the core takes the reset values within 16 hclk cycles
    write_setting(CSR_BACKOFF, 60);
    probe_backoff(1, cyc + 10, l60);
    if (l60 - l16 != 44)
      fail($sformatf("BACKOFF 60 gives %0d cycles, BACKOFF 16 gave %0d", l60, l16));
    ahb_reset(2, 0, value);
    release_at = cyc;
    if (value != 0 && value != 32'(model.cpl_count))
      fail($sformatf("CPL_COUNT read at the third edge after hresetn: %0d, expected 0 or %0d", value, model.cpl_count));
    probe_backoff(2, release_at + int'(16.0 * hclk_period / clk_period) + 2, latency);
    if (latency != l16)
      fail($sformatf("16 hclk cycles after hresetn the reissue takes %0d cycles, %0d at BACKOFF 16", latency, l16));
    wait_idle(1000, "after hresetn");
    check_counters("after hresetn", 0);

    // AHB transfers while the core is in reset
    @(posedge clk);
    #(0.3);
    rst_n = 0;
    u_ahb.write(CSR_THRESHOLD, 32'd3);
    expect_register(CSR_THRESHOLD, 32'd3, "THRESHOLD written during core reset");
    expect_register(CSR_ID, CSR_ID_VALUE, "ID during core reset");
    hclocks(24);
    expect_register(CSR_STATUS, 32'h2, "STATUS during core reset");
    @(posedge clk);
    #(0.3);
    rst_n = 1;
    wait_block_ready("core reset with AHB transfers");
    hclocks(24);
    expect_register(CSR_STATUS, 32'h1, "STATUS after core reset");
    model.threshold = 3;

    // four NACKs move at THRESHOLD 3
    model.strict_moves = 1;
    r = make_request_on(3, '{1, 2, 3, 4});
    foreach (r.cores[i]) begin
      r.script[r.cores[i]].push_back(REPLY_NACK);
      r.script[r.cores[i]].push_back(REPLY_ACK);
      r.reply_at[r.cores[i]] = cyc + 10;
    end
    send(r);
    wait_done(r, 2000, "THRESHOLD written during core reset");
    if (!r.moved)
      fail("four NACKs at THRESHOLD 3 did not move the request");
    model.strict_moves = 0;
    wait_idle(1000, "THRESHOLD written during core reset");
    ahb_reset_bypassed();
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    wait_idle(1000, "hresetn");
    check_counters("hresetn", 0);
  endtask

  // both resets at their minimum lengths, swept over the settings and counter exchange
  task automatic test_reset_sweep();
    random_replies = 1;
    nack_percent = 15;
    random_rate = 20;
    random_on = 1;
    clocks(100);
    for (int kind = 0; kind < 4; kind++) begin
      for (int k = 0; k < 16; k++) begin
        @(posedge hclk);
        #(0.1 + k * 1.45);

        // each length is whole periods of its own clock, so a release is as clear of the edges as its fall
        clear_of_edges();
        case (kind)
          0: core_reset(8 * clk_period);
          1: begin
            hresetn = 0;
            #(4 * hclk_period);
            hresetn = 1;
          end
          2: fork
            core_reset(8 * clk_period);
            begin
              hresetn = 0;
              #(4 * hclk_period);
              hresetn = 1;
            end
          join
          default: fork
            begin
              hresetn = 0;
              #(4 * hclk_period);
              hresetn = 1;
            end
            begin
              #(3 * clk_period);
              core_reset(8 * clk_period);
            end
          join
        endcase
        if (kind != 1)
          wait_block_ready($sformatf("reset sweep %0d/%0d", kind, k));
        clocks(60);
        write_setting(CSR_BACKOFF, 10 + k);
        if (k % 4 == 3) begin
          random_on = 0;
          wait_idle(5000, $sformatf("reset sweep %0d/%0d", kind, k));
          check_counters($sformatf("reset sweep %0d/%0d", kind, k), 0);
          expect_register(CSR_BACKOFF, 32'(10 + k), "BACKOFF in the sweep");
          random_on = 1;
        end
      end
    end
    random_on = 0;
    wait_idle(5000, "reset sweep");
  endtask

  // register map, AHB rules and protocol errors
  task automatic test_registers();
    sag_request r;
    sag_request busy;
    int idle_id;
    longint errors;
    sag_request sweep [$];
    int t0;
    int start;
    logic [31:0] value;

    expect_register(CSR_ID, CSR_ID_VALUE, "ID");
    expect_register(CSR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD at reset");
    expect_register(CSR_BACKOFF, 32'(BACKOFF_DEFAULT), "BACKOFF at reset");
    expect_register(CSR_STATUS, 32'h1, "STATUS at rest");
    for (int a = CSR_CPL_CNT; a <= CSR_ERR_CNT; a += 4)
      expect_register(8'(a), 32'h0, "counter at reset");
    for (int a = 'h28; a < 'h100; a += 4)
      expect_register(8'(a), 32'h0, "unmapped");

    // only bits 7 to 0 are held
    write_setting(CSR_THRESHOLD, 32'hffff_ff07);
    expect_register(CSR_THRESHOLD, 32'h07, "THRESHOLD upper bits");
    write_setting(CSR_BACKOFF, 32'ha5a5_a523);
    expect_register(CSR_BACKOFF, 32'h23, "BACKOFF upper bits");

    // byte, halfword and doubleword writes are ignored
    u_ahb.write(CSR_THRESHOLD, 32'h55, 3'd0);
    u_ahb.write(CSR_THRESHOLD, 32'h56, 3'd1);
    u_ahb.write(CSR_THRESHOLD, 32'h57, 3'd3);
    expect_register(CSR_THRESHOLD, 32'h07, "THRESHOLD after writes narrower than a word");

    // read-only and unmapped writes
    u_ahb.write(CSR_ID, 32'h0);
    u_ahb.write(CSR_STATUS, 32'hffff_ffff);
    u_ahb.write(CSR_CPL_CNT, 32'h1234);
    u_ahb.write(CSR_ERR_CNT, 32'h1234);
    u_ahb.write(8'h28, 32'hffff_ffff);
    u_ahb.write(8'h80, 32'hffff_ffff);
    u_ahb.write(8'hfc, 32'hffff_ffff);
    expect_register(CSR_ID, CSR_ID_VALUE, "ID after a write");
    expect_register(CSR_STATUS, 32'h1, "STATUS after a write");
    expect_register(CSR_CPL_CNT, 32'h0, "CPL_COUNT after a write");
    expect_register(CSR_ERR_CNT, 32'h0, "ERR_COUNT after a write");
    expect_register(8'h28, 32'h0, "unmapped after a write");
    expect_register(8'hfc, 32'h0, "unmapped after a write");
    expect_register(CSR_THRESHOLD, 32'h07, "THRESHOLD after unmapped writes");
    expect_register(CSR_BACKOFF, 32'h23, "BACKOFF after unmapped writes");

    // transfers that are not taken
    u_ahb.transfer(1, CSR_THRESHOLD, 32'h11, 3'd2, value, 2'b10, 0, 1);
    u_ahb.transfer(1, CSR_THRESHOLD, 32'h12, 3'd2, value, 2'b00, 1, 1);
    u_ahb.transfer(1, CSR_THRESHOLD, 32'h13, 3'd2, value, 2'b01, 1, 1);
    u_ahb.transfer(1, CSR_THRESHOLD, 32'h14, 3'd2, value, 2'b10, 1, 0);
    expect_register(CSR_THRESHOLD, 32'h07, "THRESHOLD after transfers that are not taken");

    // a read right behind a write sees it
    u_ahb.write_read(CSR_THRESHOLD, 32'h09, CSR_THRESHOLD, value);
    if (value !== 32'h09)
      fail($sformatf("THRESHOLD read right after a write of 9 gives %08h", value));
    hclocks(40);

    // traffic with every kind of protocol error
    write_setting(CSR_THRESHOLD, 1);
    write_setting(CSR_BACKOFF, 10);
    t0 = cyc + 20;
    idle_id = free_id(2);

    r = make_request(0, 2);
    r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
    send(r);
    send_bad_alloc(NORMAL_PER_BANK, 1);
    send_bad_alloc(TRACKERS_PER_BANK + NORMAL_PER_BANK + 1, 1);
    // the dropped allocation of a busy tracker leaves its header alone, which the reissue shows
    busy = make_request(1, 2);
    foreach (busy.cores[i])
      busy.reply_at[busy.cores[i]] = t0 + 60;
    busy.script[busy.cores[0]].push_back(REPLY_NACK);
    busy.script[busy.cores[0]].push_back(REPLY_ACK);
    send(busy);
    send_bad_alloc(int'(busy.normal_id), 5);
    push_rsp(TRACKER_W'(idle_id), 17, 0, t0, 1);

    // kind 3 to a busy tracker of each bank
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      r = make_request(bank, 1);
      r.reply_at[r.cores[0]] = t0 + 40;
      send(r);
      push_rsp(r.normal_id, 9, 3, t0 + 10 + bank, 1);
    end

    // a second acknowledgement with data
    r = make_request_on(3, '{21, 22});
    r.script[21].push_back(REPLY_ACK_DATA);
    r.reply_at[21] = t0;
    r.reply_at[22] = t0 + 60;
    send(r);
    push_rsp(r.normal_id, 23, 1, t0 + 30, 1);

    // a third beat
    r = make_request_on(0, '{24, 25});
    r.script[24].push_back(REPLY_ACK_DATA);
    r.reply_at[24] = t0;
    r.reply_at[25] = t0 + 80;
    send(r);
    push_dat(r.normal_id, 0, {8{rnd()}}, t0 + 50, 1);

    // beat and NACK for an idle tracker
    push_dat(TRACKER_W'(idle_id), 1, {8{rnd()}}, t0 + 20, 1);
    push_rsp(TRACKER_W'(idle_id), 3, 2, t0 + 25, 1);

    // a move, an allocation of the busy reserved tracker, then one pick in place
    r = make_request_on(1, '{60, 61});
    r.script[60].push_back(REPLY_NACK);
    r.script[60].push_back(REPLY_NACK);
    r.script[60].push_back(REPLY_ACK);
    r.script[61].push_back(REPLY_NACK);
    r.script[61].push_back(REPLY_ACK);
    r.reply_at[60] = t0 + 5;
    r.reply_at[61] = t0 + 6;
    r.reissue_delay = 40;
    send(r);
    start = cyc;
    while (!r.reserved_known && cyc - start < 1000)
      @(posedge clk);
    if (!r.reserved_known)
      fail($sformatf("%s was not moved at THRESHOLD 1", r.name()));
    else
      send_bad_alloc(int'(r.reserved_id), 1);

    // count zero
    r = make_request(2, 0);
    send(r);

    wait_idle(4000, "registers traffic");

    // a tracker allocated again right after its completion is busy at once
    r = make_request(2, 1);
    send(r);
    wait_done(r, 500, "completion before a reallocation");
    busy = make_request_on(2, '{44}, int'(r.normal_id));
    busy.reply_at[44] = cyc + 40;
    busy.script[44].push_back(REPLY_NACK);
    busy.script[44].push_back(REPLY_ACK);
    send(busy);
    send_bad_alloc(int'(r.normal_id), 3, 6);
    wait_idle(1000, "busy allocation after a completion");
    $display("registers: %0d errors, %0d moves, %0d reissuing picks in reserved trackers", model.err_count,
             model.move_count, model.esc_groups);
    if (model.err_count != 14)
      fail($sformatf("the reference model counted %0d protocol errors, the test made 14", model.err_count));

    check_counters("registers", 1);
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);

    // a second acknowledgement with data and a flit of kind 3 on every normal tracker while the beats are late
    errors = model.err_count + 2 * NUM_BANKS * NORMAL_PER_BANK;
    late_beats = 200;
    t0 = cyc + 20;
    for (int i = 0; i < NUM_BANKS * NORMAL_PER_BANK; i++) begin
      r = make_request_on(i / NORMAL_PER_BANK, '{i % NUM_CORES},
                          (i / NORMAL_PER_BANK) * TRACKERS_PER_BANK + i % NORMAL_PER_BANK);
      r.script[i % NUM_CORES].push_back(REPLY_DATA_LATE);
      r.reply_at[i % NUM_CORES] = t0 + i;
      sweep.push_back(r);
      send(r);
    end
    start = cyc;
    while (cyc - start < 1000 && sweep[$].acks == 0)
      @(posedge clk);
    foreach (sweep[i]) begin
      push_rsp(sweep[i].normal_id, (i + 1) % NUM_CORES, 1, cyc, 1);
      push_rsp(sweep[i].normal_id, (i + 2) % NUM_CORES, 3, cyc, 1);
    end
    wait_idle(3000, "second acknowledgement with data on every tracker");
    if (model.err_count != errors)
      fail($sformatf("the reference model counted %0d protocol errors, the test expected %0d", model.err_count, errors));
    check_counters("second acknowledgement with data", 1);
    late_beats = 150;

    // with test_mode high the AHB slave runs from its reset pin
    @(posedge hclk);
    #(1.0);
    test_mode = 1;
    u_ahb.write(CSR_THRESHOLD, 32'h0b);
    expect_register(CSR_THRESHOLD, 32'h0b, "THRESHOLD written with test_mode high");
    @(posedge hclk);
    #(1.0);
    test_mode = 0;
    write_setting(CSR_THRESHOLD, 4);

    // dropped flits, beats and allocations of one bank, three a cycle for 24 cycles
    errors = model.err_count + 72;
    idle_id = free_id(0);
    t0 = cyc + 10;
    for (int i = 0; i < 24; i++) begin
      push_rsp(TRACKER_W'(idle_id), i, 3, t0, 1);
      push_dat(TRACKER_W'(idle_id), i % 2, {8{rnd()}}, t0, 1);
      send_bad_alloc(NORMAL_PER_BANK + i % 2, 1, 10);
    end
    wait_idle(1000, "burst of dropped events");
    if (model.err_count != errors)
      fail($sformatf("the reference model counted %0d protocol errors, the test expected %0d", model.err_count, errors));
    check_counters("dropped events three a cycle", 1);
  endtask

  // random mixed traffic against the reference model
  task automatic test_random();
    int threshold;
    int backoff;
    int thresholds [4];
    thresholds = '{255, 1, 2, 3};
    void'($value$plusargs("seed=%d", threshold));
    threshold = thresholds[threshold % 4];
    backoff = range(0, 40);
    snp_depth = range(1, 15);
    cpl_depth = range(1, 15);
    snp_return_min = 1;
    snp_return_max = range(1, 10);
    cpl_return_min = 1;
    cpl_return_max = range(1, 10);
    $display("random: THRESHOLD %0d, BACKOFF %0d, SNP credits %0d, completion credits %0d", threshold, backoff, snp_depth, cpl_depth);
    @(posedge clk);
    #(0.2);
    core_reset(8 * clk_period);
    wait_block_ready("random reset");
    write_setting(CSR_THRESHOLD, threshold);
    write_setting(CSR_BACKOFF, backoff);
    reply_min = 2;
    reply_max = 60;
    beat_min = -20;
    beat_max = 40;
    late_beats = 100;
    random_replies = 1;
    nack_percent = 20;
    data_percent = 40;
    max_nacks = 6;
    random_big_left = 1;
    random_rate = 35;
    random_on = 1;
    for (int i = 0; i < 16; i++) begin
      clocks(range(300, 500));
      if (chance(50)) begin
        snp_hold = 1;
        clocks(range(10, 60));
        snp_hold = 0;
      end
      if (chance(50)) begin
        cpl_hold = 1;
        clocks(range(10, 60));
        cpl_hold = 0;
      end
    end
    random_on = 0;
    wait_idle(20000, "random drain");
    $display("random: %0d completions, %0d NACKs, %0d reissued snoops, %0d moves, %0d requests moved", model.cpl_count,
             model.nack_count, model.snp_count, model.move_count, model.moved_total);
    check_counters("random", 0);
  endtask

  // trackers that hold their own request; a normal tracker waiting for its moved completion is not counted
  function automatic int trackers_holding();
    int held;
    held = 0;
    for (int i = 0; i < NUM_BANKS * TRACKERS_PER_BANK; i++)
      if (model.owner[i] != null) begin
        if (model.owner[i].current_id() == TRACKER_W'(i))
          held++;
      end
    return held;
  endfunction

  // all 128 trackers in flight: two requests of each bank move to its reserved trackers, and the directory then
  // allocates every normal tracker again while the moved requests wait for their reissues
  task automatic test_full_occupancy();
    sag_request r;
    sag_request moved [$];
    int t0;
    int base;
    int start;
    int held;
    int peak;
    int peak_cycle;
    int full_cycles;
    int release_at;
    int a;
    bit sampling;
    write_setting(CSR_THRESHOLD, 1);
    write_setting(CSR_BACKOFF, 4);
    model.strict_moves = 1;
    peak = 0;
    peak_cycle = -1;
    full_cycles = 0;
    sampling = 1;
    fork
      while (sampling) begin
        @(posedge clk);
        #(0.3);
        held = trackers_holding();
        if (held == NUM_BANKS * TRACKERS_PER_BANK)
          full_cycles++;
        if (held > peak) begin
          peak = held;
          peak_cycle = cyc;
        end
      end
    join_none

    // two NACKs each at THRESHOLD 1, then the answer that makes the request quiet; the first request of each
    // bank also brings its line into the move
    t0 = cyc + 10;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int i = 0; i < RESERVED_PER_BANK; i++) begin
        a = 32 * bank + 8 * i;
        base = t0 + 6 * (RESERVED_PER_BANK * bank + i);
        r = make_request_on(bank, '{a, a + 1, a + 2}, bank * TRACKERS_PER_BANK + i);
        r.script[a].push_back(i == 0 ? REPLY_DATA_EARLY : REPLY_ACK);
        r.reply_at[a] = base + 2;
        for (int j = 1; j < 3; j++) begin
          r.script[a + j].push_back(REPLY_NACK);
          r.script[a + j].push_back(REPLY_ACK);
          r.reply_at[a + j] = base + j - 1;
        end
        r.reissue_delay = 500;
        moved.push_back(r);
        send(r);
      end
    end
    start = cyc;
    foreach (moved[i]) begin
      while (cyc - start < 2000 && !(moved[i].reserved_known && moved[i].moved_cpl_seen))
        @(posedge clk);
      if (!(moved[i].reserved_known && moved[i].moved_cpl_seen))
        fail($sformatf("%s not moved to a reserved tracker within %0d cycles", moved[i].name(), cyc - start));
    end

    // the directory takes every normal tracker again, and their answers wait until all are allocated
    release_at = cyc + 2 * NUM_BANKS * NORMAL_PER_BANK + 40;
    for (int i = 0; i < NORMAL_PER_BANK; i++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        r = make_request(bank, 2, bank * TRACKERS_PER_BANK + i);
        if (r == null) begin
          fail($sformatf("tracker %0d not free for the directory", bank * TRACKERS_PER_BANK + i));
          continue;
        end
        r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
        r.reply_at[r.cores[0]] = release_at + i;
        r.reply_at[r.cores[1]] = release_at + i;
        send(r);
      end
    end

    // with every tracker busy, an allocation of a busy one is dropped
    while (alloc_r_q.size() > 0 && cyc < release_at)
      @(posedge clk);
    send_bad_alloc(range(0, NUM_BANKS - 1) * TRACKERS_PER_BANK + range(0, NORMAL_PER_BANK - 1), 1);

    wait_idle(5000, "full occupancy");
    sampling = 0;
    $display("full occupancy: peak %0d trackers at cycle %0d, all %0d held for %0d cycles", peak, peak_cycle,
             NUM_BANKS * TRACKERS_PER_BANK, full_cycles);
    $display("FIGURE trackers_peak %0d", peak);
    if (peak != NUM_BANKS * TRACKERS_PER_BANK)
      fail($sformatf("at most %0d trackers were in flight at once, expected all %0d", peak, NUM_BANKS * TRACKERS_PER_BANK));
    foreach (moved[i])
      if (!moved[i].done || !moved[i].moved)
        fail($sformatf("%s: done %0d, moved %0d", moved[i].name(), moved[i].done, moved[i].moved));
    model.strict_moves = 0;
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    check_counters("full occupancy", 1);
  endtask

  // requests complete or moved inside the block whose completion has not been sent
  function automatic int completions_owed();
    int owed;
    sag_request r;
    owed = 0;
    foreach (model.by_tag[t]) begin
      r = model.by_tag[t];
      if ((r.count_reached_cycle >= 0 && !r.done) || (r.moved && !r.moved_cpl_seen))
        owed++;
    end
    return owed;
  endfunction

  // wait for r; the completion port must not stand still for limit cycles while completions are owed
  task automatic wait_done_moving(sag_request r, int limit, string what, output bit stalled);
    int start;
    stalled = 0;
    start = cyc;
    while (!r.done) begin
      @(posedge clk);
      if (completions_owed() > 0 && cyc - last_cpl_cycle > limit && cyc - start > limit) begin
        report_stuck();
        fail($sformatf("%s: the completion port sent nothing for %0d cycles with %0d completions owed", what,
                       cyc - last_cpl_cycle, completions_owed()));
        stalled = 1;
        return;
      end
      if (cyc - start > 10 * limit) begin
        report_stuck();
        fail($sformatf("%s: %s not complete after %0d cycles", what, r.name(), cyc - start));
        stalled = 1;
        return;
      end
    end
  endtask

  // a request moved to a reserved tracker and a line of the same bank, whose beat 0 is swept over the cycles around
  // the move's reissue, on the fewest completion credits, which the directory returns only for a whole completion
  task automatic test_cpl_credit_lock();
    sag_request x;
    sag_request y;
    int t0;
    int move_latency;
    int line_latency;
    int planned;
    bit stalled;
    bit seen [int];
    cpl_depth = 1;
    cpl_return_min = 1;
    cpl_return_max = 1;
    beat_min = 0;
    beat_max = 0;
    @(posedge clk);
    #(0.2);
    core_reset(10 * clk_period);
    wait_block_ready("completion credit lock reset");
    write_setting(CSR_THRESHOLD, 0);
    model.strict_moves = 1;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      write_setting(CSR_BACKOFF, bank % 3);

      // NACK to the move's reissue, and last beat to beat 0, each alone
      x = make_request_on(bank, '{90});
      x.script[90].push_back(REPLY_NACK);
      x.script[90].push_back(REPLY_ACK);
      x.reply_at[90] = cyc + 10;
      x.reissue_delay = 4;
      send(x);
      wait_done(x, 500, "move alone");
      y = make_request_on(bank, '{91});
      y.script[91].push_back(REPLY_ACK_DATA);
      y.reply_at[91] = cyc + 10;
      send(y);
      wait_done(y, 500, "line alone");
      move_latency = x.first_snp_cycle - x.first_nack_cycle;
      line_latency = y.cpl_cycle - y.last_input_cycle;
      $display("completion credit lock: bank %0d at BACKOFF %0d, NACK to the move's reissue %0d cycles, last beat to beat 0 %0d cycles",
               bank, bank % 3, move_latency, line_latency);
      wait_idle(1000, "completion credit lock");

      // the NACK and the last beat placed so that beat 0 would come spacing cycles after the reissue
      for (int spacing = -8; spacing <= 8; spacing++) begin
        t0 = cyc + 10;
        x = make_request_on(bank, '{(5 * spacing + 100) % NUM_CORES});
        x.script[x.cores[0]].push_back(REPLY_NACK);
        x.script[x.cores[0]].push_back(REPLY_ACK);
        x.reply_at[x.cores[0]] = t0;
        x.reissue_delay = 4;
        y = make_request_on(bank, '{(5 * spacing + 101) % NUM_CORES});
        y.script[y.cores[0]].push_back(REPLY_ACK_DATA);
        y.reply_at[y.cores[0]] = t0 + move_latency - line_latency + spacing - 1;
        send(x);
        send(y);
        wait_done_moving(y, 300, $sformatf("bank %0d, spacing %0d", bank, spacing), stalled);
        if (!stalled)
          wait_done_moving(x, 300, $sformatf("bank %0d, spacing %0d", bank, spacing), stalled);
        planned = y.last_input_cycle + line_latency - x.first_nack_cycle - move_latency;
        seen[planned] = 1;
        if (stalled) begin
          $display("completion credit lock: %s NACKed at %0d, its reissue under tracker %0d at %0d; %s last beat at %0d, beat 0 at %0d",
                   x.name(), x.first_nack_cycle, x.reserved_id, x.first_snp_cycle, y.name(), y.last_input_cycle, y.cpl_cycle);
          return;
        end
        if (!x.moved)
          fail($sformatf("%s NACKed at THRESHOLD 0 was not moved", x.name()));
        wait_idle(1000, "completion credit lock");
      end
    end
    for (int spacing = -8; spacing <= 8; spacing++)
      if (!seen.exists(spacing))
        fail($sformatf("no line was placed to send beat 0 %0d cycles after the move's reissue", spacing));
    model.strict_moves = 0;
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    wait_idle(1000, "completion credit lock");
    check_counters("completion credit lock", 1);
  endtask

  // the directory allocates in every cycle, count-0 requests to free normal trackers, and takes back the normal
  // tracker of a moved request as soon as its moved completion is in; every reissue keeps the request's header
  task automatic test_reissue_header();
    sag_request x;
    int start;
    int again_at;
    int errors;
    longint taken0;
    write_setting(CSR_THRESHOLD, 0);
    model.strict_moves = 1;
    workload_count = 0;
    random_banks = 1;
    reuse_moved = 1;
    for (int round = 0; round < 2 * NUM_BANKS; round++) begin
      write_setting(CSR_BACKOFF, round % 4);
      workload_on = 1;
      clocks(40);

      // NACKed once before and once after the move
      x = make_request_on(round % NUM_BANKS, '{(17 * round + 23) % NUM_CORES});
      x.script[x.cores[0]].push_back(REPLY_NACK);
      x.script[x.cores[0]].push_back(REPLY_NACK);
      x.script[x.cores[0]].push_back(REPLY_ACK);
      x.reply_at[x.cores[0]] = 2;
      x.reissue_delay = 2;
      reissue_owner = x;
      errors = failures;
      send(x);
      while (!x.allocated)
        @(posedge clk);
      start = cyc;
      taken0 = allocs_taken;

      // the stream goes on until the tracker is taken back, or for 200 cycles
      again_at = -1;
      while (again_at < 0 && cyc - start < 200) begin
        @(posedge clk);
        if (x.moved_cpl_seen && model.owner[x.normal_id] != null)
          again_at = cyc;
      end
      if (again_at >= 0)
        clocks(20);
      if (allocs_taken - taken0 != longint'(cyc - start))
        fail($sformatf("%0d allocations in the %0d cycles after %s", allocs_taken - taken0, cyc - start, x.name()));
      workload_on = 0;
      while (!x.done && failures == errors && cyc - start < 2000)
        @(posedge clk);
      if (failures != errors) begin
        $display("reissue header: round %0d, %s allocated at %0d, moved completion at %0d, tracker %0d allocated again by %0d",
                 round, x.name(), x.alloc_cycle, x.moved_cpl_cycle, x.normal_id, again_at);
        return;
      end
      if (!x.done || x.reissues != 2 || !x.moved)
        fail($sformatf("%s: done %0d, %0d reissues, moved %0d, expected 2 reissues and a move", x.name(), x.done,
                       x.reissues, x.moved));
      wait_idle(3000, "reissue header");
      reissue_owner = null;
    end
    model.strict_moves = 0;
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    wait_idle(1000, "reissue header");
    check_counters("reissue header", 1);
  endtask

  // The latency from a NACK to its reissue, and to the moved completion, is first measured with no allocation
  // offered. Allocations in every cycle may add at most this many cycles to it.
  localparam int STREAM_MARGIN = 4;

  // two requests in different banks, each NACKed once, reissued in place at THRESHOLD 255 and moved at THRESHOLD 0,
  // alone and then while the directory allocates in every cycle for 3000 cycles after the first NACK; the second
  // NACK comes after the first request's reissue, move and header copy are over
  task automatic test_allocation_stream();
    sag_request x [2];
    int thresholds [2];
    int backoffs [2];
    int banks [2][2];
    int cores [2][2];
    int reissue [2][2];
    int moved [2][2];
    int t0;
    int start;
    longint taken0;
    thresholds = '{255, 0};
    backoffs = '{3, 0};
    banks = '{'{2, 3}, '{0, 1}};
    cores = '{'{67, 90}, '{5, 20}};
    reply_min = 1;
    reply_max = 3;
    model.strict_moves = 1;
    for (int i = 0; i < 2; i++) begin
      write_setting(CSR_THRESHOLD, thresholds[i]);
      write_setting(CSR_BACKOFF, backoffs[i]);
      for (int streaming = 0; streaming < 2; streaming++) begin
        if (streaming) begin
          stream_on = 1;
          clocks(100);
        end
        t0 = cyc;
        for (int k = 0; k < 2; k++) begin
          x[k] = make_request_on(banks[i][k], '{cores[i][k]});
          x[k].script[cores[i][k]].push_back(REPLY_NACK);
          x[k].script[cores[i][k]].push_back(REPLY_ACK);
          x[k].reply_at[cores[i][k]] = t0 + 10 + 40 * k;
          x[k].reissue_delay = 2;
          send(x[k]);
        end
        while (x[0].first_nack_cycle < 0 && cyc - t0 < 200)
          @(posedge clk);
        if (x[0].first_nack_cycle < 0)
          fail($sformatf("%s: no NACK on the pins within 200 cycles", x[0].name()));

        // the stream goes on whatever the block sends meanwhile
        if (streaming) begin
          start = cyc;
          taken0 = allocs_taken;
          clocks(3000);
          if (allocs_taken - taken0 != longint'(cyc - start))
            fail($sformatf("%0d allocations in the %0d cycles after the NACK of %s", allocs_taken - taken0,
                           cyc - start, x[0].name()));
          stream_on = 0;
        end
        for (int k = 0; k < 2; k++) begin
          wait_done(x[k], 2000, "allocation stream");
          reissue[streaming][k] = (x[k].first_snp_cycle < 0 ? cyc : x[k].first_snp_cycle) - x[k].first_nack_cycle;
          moved[streaming][k] = (x[k].moved_cpl_cycle < 0 ? cyc : x[k].moved_cpl_cycle) - x[k].first_nack_cycle;
          if (thresholds[i] == 0 && !x[k].moved_cpl_seen)
            fail($sformatf("%s NACKed at THRESHOLD 0 was not moved", x[k].name()));
        end
        wait_idle(3000, "allocation stream");
      end

      for (int k = 0; k < 2; k++) begin
        $display("allocation stream: THRESHOLD %0d, BACKOFF %0d, bank %0d, NACK to reissue %0d cycles alone and %0d in the stream%s",
                 thresholds[i], backoffs[i], banks[i][k], reissue[0][k], reissue[1][k], thresholds[i] == 0 ?
                 $sformatf(", NACK to moved completion %0d and %0d", moved[0][k], moved[1][k]) : "");
        if (reissue[1][k] > reissue[0][k] + STREAM_MARGIN)
          fail($sformatf("%s reissued %0d cycles after its NACK while the directory allocates in every cycle, the limit is %0d",
                         x[k].name(), reissue[1][k], reissue[0][k] + STREAM_MARGIN));
        if (thresholds[i] == 0 && moved[1][k] > moved[0][k] + STREAM_MARGIN)
          fail($sformatf("moved completion of %s %0d cycles after its NACK while the directory allocates in every cycle, the limit is %0d",
                         x[k].name(), moved[1][k], moved[0][k] + STREAM_MARGIN));
      end
    end
    model.strict_moves = 0;
    write_setting(CSR_THRESHOLD, 4);
    write_setting(CSR_BACKOFF, 16);
    check_counters("allocation stream", 1);
  endtask

  // sustained load with short, varied answers and mesh credit loops, and banks chosen at random
  task automatic test_throughput();
    int warm;
    int window;
    int start;
    longint rsp0, dat0, lines0, stalls0;
    longint rsp_n, dat_n, lines_n;
    warm = 2000;
    window = 8000;
    reply_min = 1;
    reply_max = 3;
    beat_min = 0;
    beat_max = 2;
    cpl_return_min = 1;
    cpl_return_max = 1;
    mesh_credit_min = 1;
    mesh_credit_max = 7;
    random_banks = 1;
    workload_on = 1;
    clocks(warm);

    rsp0 = rsp_sent;
    dat0 = dat_sent;
    lines0 = lines_seen;
    stalls0 = rsp_stalls + dat_stalls;
    start = cyc;
    clocks(window);
    rsp_n = rsp_sent - rsp0;
    dat_n = dat_sent - dat0;
    lines_n = lines_seen - lines0;
    $display("throughput window cycles %0d to %0d: %0d RSP flits, %0d DAT beats, %0d lines, %0d credit waits", start, cyc,
             rsp_n, dat_n, lines_n, rsp_stalls + dat_stalls - stalls0);
    $display("throughput per 1000 cycles: %0d RSP flits, %0d DAT beats, %0d lines", (rsp_n * 1000 + window / 2) / window,
             (dat_n * 1000 + window / 2) / window, (lines_n * 1000 + window / 2) / window);
    if (rsp_stalls + dat_stalls != stalls0)
      fail($sformatf("the mesh waited %0d cycles for RSP or DAT credits in the window", rsp_stalls + dat_stalls - stalls0));

    // the allowance covers requests in flight at the window's edges, which do not grow with the window
    if (rsp_n < window - 2 || dat_n < window - 2)
      fail($sformatf("the block took %0d RSP flits and %0d DAT beats in %0d cycles", rsp_n, dat_n, window));
    if (lines_n < window / 2 - 8)
      fail($sformatf("the block sent %0d lines in %0d cycles", lines_n, window));

    workload_on = 0;
    wait_idle(5000, "throughput drain");
    check_counters("throughput", 1);
  endtask

  // the knobs of the mesh, core and directory models, as every test finds them
  function automatic void bench_defaults();
    rsp_ready_delay = 0;
    dat_ready_delay = 0;
    mesh_credit_min = 1;
    mesh_credit_max = 1;
    dat_fill = -1;
    snp_depth = 15;
    snp_return_min = 1;
    snp_return_max = 3;
    snp_hold = 0;
    snp_rx_delay = 0;
    reply_min = 4;
    reply_max = 30;
    beat_min = -8;
    beat_max = 20;
    late_beats = 150;
    random_replies = 0;
    nack_percent = 20;
    data_percent = 40;
    max_nacks = 6;
    cpl_depth = 15;
    cpl_return_min = 1;
    cpl_return_max = 3;
    cpl_hold = 0;
    cpl_rx_delay = 0;
    strict_groups = 0;
    pick_gap = 0;
    reissue_floor = 0;
    reissue_owner = null;
    workload_on = 0;
    workload_count = 2;
    random_banks = 0;
    reuse_moved = 0;
    random_on = 0;
    random_rate = 30;
    random_big_left = 0;
    stream_on = 0;
    test_mode = 0;
    model.strict_moves = 0;
  endfunction

  // the next test of a run starts as from power-up: both resets together, then the bench's defaults
  task automatic restart();
    @(posedge clk);
    #(0.2);
    rst_n = 0;
    hresetn = 0;
    bench_defaults();
    #(20 * clk_period);
    hresetn = 1;
    rst_n = 1;
    model.threshold = THRESHOLD_DEFAULT;
    model.backoff = BACKOFF_DEFAULT;
    wait_block_ready("restart");
    hclocks(20);
  endtask

  // a run may chain tests, as in +test=registers+ahb_reset
  task automatic run_test(string list);
    string names [$];
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0)
        restart();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "nack": test_nack();
        "nack_race": test_nack_race();
        "escalation": test_escalation();
        "core_reset": test_core_reset();
        "sender_ready": test_sender_ready();
        "ahb_reset": test_ahb_reset();
        "reset_sweep": test_reset_sweep();
        "registers": test_registers();
        "random": test_random();
        "full_occupancy": test_full_occupancy();
        "allocation_stream": test_allocation_stream();
        "cpl_credit_lock": test_cpl_credit_lock();
        "reissue_header": test_reissue_header();
        "throughput": test_throughput();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
  endtask

  initial begin
    int seed;
    int limit;
    string list;
    bench_defaults();
    list = "workload";
    if ($value$plusargs("test=%s", list))
      ;
    test_name = list;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h9e37_79b9 * (seed + 1);
    limit = 80000;
    fork
      begin
        #(limit * clk_period);
        fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, limit));
        $finish;
      end
    join_none

    #(0.05);
    rst_n = 0;
    hresetn = 0;
    #(20 * clk_period + 0.25);
    hresetn = 1;
    rst_n = 1;
    wait_block_ready("first reset");

    run_test(list);

    $display("FIGURE cycles %0d", cyc);
    failures += u_checks.failures;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
