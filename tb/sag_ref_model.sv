package sag_ref_model;

  import sag_pkg::*;

  // reply codes of the core model, the first four as on rsp_flit[15:14]
  localparam byte REPLY_ACK        = 0;
  localparam byte REPLY_ACK_DATA   = 1;
  localparam byte REPLY_NACK       = 2;
  localparam byte REPLY_ILLEGAL    = 3;
  localparam byte REPLY_DATA_EARLY = 4;
  localparam byte REPLY_DATA_LATE  = 5;
  localparam byte REPLY_NONE       = 6;

  // a reissue may still leave for a request that completes in the cycle of its pick
  localparam int LATE_REISSUE_CYCLES = 16;

  localparam int RESERVED_LOCAL = NORMAL_PER_BANK;

  function automatic bit is_reserved(logic [TRACKER_W-1:0] id);
    return int'(id[LOCAL_W-1:0]) >= RESERVED_LOCAL;
  endfunction

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  class sag_request;

    int                     serial = 0;
    logic [TAG_W-1:0]       tag = '0;
    logic [HEADER_W-1:0]    header = '0;
    int                     count = 0;
    logic [TRACKER_W-1:0]   normal_id = '0;
    logic [TRACKER_W-1:0]   reserved_id = '0;
    bit                     reserved_known = 0;
    int                     cores [$];

    // core model: replies given to the first and later snoops of each core
    byte                    script [NUM_CORES][$];
    int                     reply_at [NUM_CORES] = '{default: 0};
    int                     reissue_delay = 0;
    logic [LINE_BEAT_W-1:0] data [2] = '{default: 0};
    bit                     data_promised = 0;
    int                     nacks_given = 0;
    bit                     expect_drop = 0;
    int                     strays = 0;
    int                     late_answer_at = 0;

    // what the block has been told
    bit                     allocated = 0;
    int                     alloc_cycle = 0;
    int                     acks = 0;
    bit                     ack_data_seen = 0;
    int                     ack_data_normal = 0;
    int                     beats = 0;
    int                     beats_normal = 0;
    logic [LINE_BEAT_W-1:0] line [2] = '{default: 0};
    int                     nacks = 0;
    logic [NUM_CORES-1:0]   nacked = '0;
    int                     nacks_when [NUM_CORES] = '{default: 0};
    int                     nack_at [NUM_CORES] = '{default: 0};
    bit                     nack_alone [NUM_CORES] = '{default: 0};
    int                     unanswered_normal = 0;
    int                     unanswered_reserved = 0;
    int                     last_input_cycle = 0;
    int                     first_nack_cycle = 0;
    int                     over_cycle = 0;
    int                     count_reached_cycle = 0;

    // what the block has shown
    bit                     moved = 0;
    bit                     moved_cpl_seen = 0;
    int                     moved_cpl_cycle = 0;
    bit                     done_beat0_seen = 0;
    bit                     done = 0;
    int                     done_cycle = 0;
    int                     cpl_cycle = 0;
    int                     reissues = 0;
    int                     first_snp_cycle = 0;

    function new(int serial);
      this.serial = serial;
      over_cycle = -1;
      cpl_cycle = -1;
      done_cycle = -1;
      moved_cpl_cycle = -1;
      first_nack_cycle = -1;
      first_snp_cycle = -1;
      count_reached_cycle = -1;
      reissue_delay = -1;
      late_answer_at = -1;
      foreach (reply_at[i])
        reply_at[i] = -1;
    endfunction

    function logic [TRACKER_W-1:0] current_id();
      return moved ? reserved_id : normal_id;
    endfunction

    function bit quiet_normal();
      return unanswered_normal == 0 && beats_normal == 2 * ack_data_normal;
    endfunction

    // the count and the beats reached: the request is complete and its retry is cancelled
    function void note_count(int cycle);
      if (count_reached_cycle < 0 && acks == count && beats == 2 * int'(ack_data_seen))
        count_reached_cycle = cycle;
    endfunction

    function logic [ALLOC_W-1:0] alloc_bits();
      return {header, tag, 8'(count), normal_id};
    endfunction

    function string name();
      return $sformatf("request %0d (tag %03h, tracker %0d)", serial, tag, normal_id);
    endfunction

  endclass

  class sag_ref;

    sag_request owner [NUM_BANKS * TRACKERS_PER_BANK];
    sag_request by_tag [int];
    sag_request by_header [logic [HEADER_W-1:0]];
    sag_request recent [logic [HEADER_W-1:0]];

    // settings as the core uses them
    int threshold = 0;
    int backoff = 0;

    // reissue as normal above the threshold with a reserved tracker free is an error
    bit strict_moves = 0;

    // counters of the block
    longint cpl_count = 0;
    longint nack_count = 0;
    longint nack_errors = 0;
    longint snp_count = 0;
    longint move_count = 0;
    longint esc_groups = 0;
    longint err_count = 0;

    // bookkeeping
    int completed = 0;
    int moved_total = 0;
    logic [TRACKER_W-1:0] last_snp_tracker = '0;
    int                   last_snp_core = 0;
    bit                   last_snp_valid = 0;
    bit                   last_group_move = 0;

    function new();
      threshold = THRESHOLD_DEFAULT;
      backoff = BACKOFF_DEFAULT;
      reset();
    endfunction

    // core reset: every request is dropped and the counters clear
    function void reset();
      foreach (owner[i])
        owner[i] = null;
      by_tag.delete();
      by_header.delete();
      recent.delete();
      cpl_count = 0;
      nack_count = 0;
      nack_errors = 0;
      snp_count = 0;
      move_count = 0;
      esc_groups = 0;
      err_count = 0;
      last_snp_valid = 0;
    endfunction

    function int active();
      return by_tag.num();
    endfunction

    function bit reserved_free(int bank);
      return owner[bank * TRACKERS_PER_BANK + RESERVED_LOCAL] == null ||
             owner[bank * TRACKERS_PER_BANK + RESERVED_LOCAL + 1] == null;
    endfunction

    // allocation transferred; returns 0 when the block must drop it
    function bit alloc(sag_request r, logic [ALLOC_W-1:0] bits, int cycle);
      logic [TRACKER_W-1:0] id;
      id = bits[TRACKER_W-1:0];
      if (is_reserved(id) || owner[id] != null) begin
        err_count++;
        return 0;
      end
      r.allocated = 1;
      r.alloc_cycle = cycle;
      r.unanswered_normal = r.count;
      owner[id] = r;
      by_tag[int'(r.tag)] = r;
      by_header[r.header] = r;
      return 1;
    endfunction

    // RSP flit on the pins; returns an error text for the tb's own mistakes
    function string rsp(logic [RSP_FLIT_W-1:0] flit, int cycle, output bit dropped);
      logic [TRACKER_W-1:0] id;
      int core;
      int kind;
      sag_request r;
      id = flit[6:0];
      core = int'(flit[13:7]);
      kind = int'(flit[15:14]);
      r = owner[id];

      // the handle is tested in its own if, because a build of the simulator can evaluate both operands of ||
      dropped = r == null;
      if (r != null)
        dropped = kind == 3 || (kind == 1 && r.ack_data_seen);
      if (dropped) begin
        err_count++;
        if (kind == 2)
          nack_errors++;
        return "";
      end
      r.last_input_cycle = cycle;

      // a NACK from a core snooped beyond the count
      if (kind == 2 && r.strays > 0)
        r.strays--;
      else if (id == r.normal_id)
        r.unanswered_normal--;
      else
        r.unanswered_reserved--;
      if (r.unanswered_normal < 0 || r.unanswered_reserved < 0)
        return $sformatf("testbench sent more responses than snoops for %s", r.name());
      if (kind == 2) begin
        if (r.nacked[core])
          return $sformatf("testbench NACKed twice from core %0d for %s", core, r.name());
        r.nacks++;

        // with no other NACK of the request waiting, the tracker holds no retry entry
        r.nack_alone[core] = r.nacked == '0;
        r.nack_at[core] = cycle;
        r.nacked[core] = 1;
        r.nacks_when[core] = r.nacks;
        if (r.first_nack_cycle < 0)
          r.first_nack_cycle = cycle;
        nack_count++;
        if (r.nacks > threshold && r.over_cycle < 0)
          r.over_cycle = cycle;
        return "";
      end
      r.acks++;
      if (r.acks > r.count)
        return $sformatf("testbench acknowledged beyond the count for %s", r.name());
      if (kind == 1) begin
        r.ack_data_seen = 1;
        if (id == r.normal_id)
          r.ack_data_normal++;
      end
      r.note_count(cycle);
      return "";
    endfunction

    // DAT beat on the pins
    function void dat(logic [DAT_HDR_W-1:0] header, logic [LINE_BEAT_W-1:0] data, int cycle, output bit dropped);
      logic [TRACKER_W-1:0] id;
      int beat;
      sag_request r;
      id = header[6:0];
      beat = int'(header[7]);
      r = owner[id];
      dropped = r == null;
      if (r != null)
        dropped = r.beats >= 2;
      if (dropped) begin
        err_count++;
        return;
      end
      r.last_input_cycle = cycle;
      r.line[beat] = data;
      r.beats++;
      if (id == r.normal_id)
        r.beats_normal++;
      r.note_count(cycle);
    endfunction

    // SNP flit on the pins; returns the request it belongs to, or an error text
    function string snp(logic [SNP_FLIT_W-1:0] flit, int cycle, output sag_request found);
      int core;
      logic [TRACKER_W-1:0] id;
      logic [HEADER_W-1:0] header;
      int attempt;
      int bank;
      bit continues;
      bit move_flit;
      sag_request r;
      core = int'(flit[6:0]);
      id = flit[13:7];
      header = flit[74:14];
      attempt = int'(flit[79:75]);
      found = null;
      if (!by_header.exists(header) && recent.exists(header)) begin
        r = recent[header];
        found = r;
        if (r.nacked[core] && id == r.current_id() && cycle - r.done_cycle <= LATE_REISSUE_CYCLES) begin
          r.nacked[core] = 0;
          r.reissues++;
          snp_count++;
          return "";
        end
        return $sformatf("SNP flit to core %0d, tracker %0d for %s, %0d cycles after its completion", core, id,
                         r.name(), cycle - r.done_cycle);
      end
      if (!by_header.exists(header))
        return $sformatf("SNP flit to core %0d, tracker %0d with a header of no request in flight", core, id);
      r = by_header[header];
      found = r;
      bank = int'(r.normal_id[6:5]);
      if (!r.nacked[core])
        return $sformatf("SNP flit to core %0d for %s, but that core has no NACK waiting for a reissue", core, r.name());
      if (r.count_reached_cycle >= 0 && cycle - r.count_reached_cycle > LATE_REISSUE_CYCLES)
        return $sformatf("SNP flit to core %0d for %s, %0d cycles after its last counted answer completed it", core,
                         r.name(), cycle - r.count_reached_cycle);
      if (id == r.normal_id && r.moved)
        return $sformatf("SNP flit for %s under its normal tracker after the move", r.name());
      if (id != r.normal_id && r.reserved_known && id != r.reserved_id)
        return $sformatf("SNP flit for moved %s carries tracker %0d, expected reserved tracker %0d", r.name(), id, r.reserved_id);
      continues = last_snp_valid && last_snp_tracker == id && last_snp_core < core;
      move_flit = continues && last_group_move;
      if (id != r.normal_id && !r.reserved_known) begin
        move_flit = 1;
        if (!is_reserved(id) || int'(id[6:5]) != bank)
          return $sformatf("SNP flit for %s carries tracker %0d", r.name(), id);
        if (owner[id] != null)
          return $sformatf("%s moved to reserved tracker %0d, which %s still holds", r.name(), id, owner[id].name());
        if (r.unanswered_normal != 0 || r.beats_normal != 2 * r.ack_data_normal)
          return $sformatf("%s moved while not quiet (%0d snoops unanswered, %0d of %0d beats)", r.name(),
                           r.unanswered_normal, r.beats_normal, 2 * r.ack_data_normal);
        if (r.nacks <= threshold || threshold == 255)
          return $sformatf("%s moved with %0d NACKs at THRESHOLD %0d", r.name(), r.nacks, threshold);
        if (!r.moved)
          moved_total++;
        r.moved = 1;
        r.reserved_id = id;
        r.reserved_known = 1;
        owner[id] = r;
      end
      if (attempt > saturate(r.nacks, 31) || attempt < saturate(r.nacks_when[core], 31))
        return $sformatf("SNP flit to core %0d for %s has attempt %0d, the NACK count was %0d at that core's NACK and is %0d now",
                         core, r.name(), attempt, r.nacks_when[core], r.nacks);
      if (strict_moves && !r.moved && threshold < 31 && attempt > threshold && reserved_free(bank))
        return $sformatf("%s reissued as normal with attempt %0d above THRESHOLD %0d while a reserved tracker of bank %0d is free",
                         r.name(), attempt, threshold, bank);
      if (is_reserved(id) && !continues && !move_flit)
        esc_groups++;
      last_group_move = move_flit;
      last_snp_valid = 1;
      last_snp_tracker = id;
      last_snp_core = core;
      r.nacked[core] = 0;
      if (r.reissues == 0)
        r.first_snp_cycle = cycle;
      r.reissues++;
      snp_count++;
      if (is_reserved(id))
        r.unanswered_reserved++;
      else
        r.unanswered_normal++;
      return "";
    endfunction

    // completion beat on the pins; freed is the tracker that the directory may allocate again, or -1
    function string cpl(logic [CPL_HDR_W-1:0] header, logic [LINE_BEAT_W-1:0] data, int cycle,
                        output sag_request found, output int freed);
      int tag;
      logic [TRACKER_W-1:0] id;
      int status;
      int beat;
      bit last;
      int nacks;
      bit escalated;
      sag_request r;
      tag = int'(header[11:0]);
      id = header[18:12];
      status = int'(header[20:19]);
      beat = int'(header[21]);
      last = header[22];
      nacks = int'(header[30:23]);
      escalated = header[31];
      found = null;
      freed = -1;
      if (!by_tag.exists(tag))
        return $sformatf("completion with tag %03h, tracker %0d, status %0d: no request in flight has that tag", tag, id, status);
      r = by_tag[tag];
      found = r;
      if (escalated != is_reserved(id))
        return $sformatf("completion of %s: escalated bit %0d with tracker %0d", r.name(), escalated, id);

      // moved
      if (status == 2) begin
        if (is_reserved(id))
          return $sformatf("moved completion of %s carries reserved tracker %0d", r.name(), id);
        if (id != r.normal_id)
          return $sformatf("moved completion of %s carries tracker %0d", r.name(), id);
        if (r.moved_cpl_seen)
          return $sformatf("second moved completion of %s", r.name());
        if (beat != 0 || !last)
          return $sformatf("moved completion of %s with beat %0d, last %0d", r.name(), beat, last);
        if (r.unanswered_normal != 0 || r.beats_normal != 2 * r.ack_data_normal)
          return $sformatf("%s moved while not quiet (%0d snoops unanswered, %0d of %0d beats)", r.name(),
                           r.unanswered_normal, r.beats_normal, 2 * r.ack_data_normal);
        if (threshold == 255 || r.nacks <= threshold)
          return $sformatf("%s moved with %0d NACKs at THRESHOLD %0d", r.name(), r.nacks, threshold);
        if (nacks > saturate(r.nacks, 255) || nacks <= threshold)
          return $sformatf("moved completion of %s reports %0d NACKs, %0d received, THRESHOLD %0d", r.name(), nacks, r.nacks, threshold);
        if (!r.moved)
          moved_total++;
        r.moved = 1;
        r.moved_cpl_seen = 1;
        r.moved_cpl_cycle = cycle;
        owner[r.normal_id] = null;
        freed = int'(r.normal_id);
        move_count++;
        cpl_count++;
        return "";
      end

      // done
      if (status == 3)
        return $sformatf("completion of %s with status 3", r.name());
      if (r.moved && !r.moved_cpl_seen)
        return $sformatf("done completion of escalated %s before its moved completion", r.name());
      if (is_reserved(id)) begin
        if (!r.moved)
          return $sformatf("done completion of %s under reserved tracker %0d without a move", r.name(), id);
        if (!r.reserved_known) begin
          if (int'(id[6:5]) != int'(r.normal_id[6:5]) || owner[id] != null)
            return $sformatf("done completion of %s under reserved tracker %0d of another bank or request", r.name(), id);
          r.reserved_id = id;
          r.reserved_known = 1;
          owner[id] = r;
        end
      end
      if (id != r.current_id())
        return $sformatf("done completion of %s carries tracker %0d, expected %0d", r.name(), id, r.current_id());
      if (r.acks != r.count || r.beats != 2 * int'(r.ack_data_seen))
        return $sformatf("%s completed early: %0d of %0d responses, %0d beats with %0d data acknowledgements", r.name(),
                         r.acks, r.count, r.beats, int'(r.ack_data_seen));
      if (status != int'(r.ack_data_seen))
        return $sformatf("completion of %s has status %0d, expected %0d", r.name(), status, int'(r.ack_data_seen));
      if (nacks != saturate(r.nacks, 255))
        return $sformatf("completion of %s reports %0d NACKs, expected %0d", r.name(), nacks, saturate(r.nacks, 255));
      if (beat == 0) begin
        if (r.done_beat0_seen)
          return $sformatf("second beat 0 of the completion of %s", r.name());
        if (last != (status == 0))
          return $sformatf("beat 0 of the completion of %s has last %0d with status %0d", r.name(), last, status);
        r.done_beat0_seen = 1;
        r.cpl_cycle = cycle;
      end
      else begin
        if (!r.done_beat0_seen || status != 1 || !last)
          return $sformatf("beat 1 of the completion of %s out of order (status %0d, last %0d)", r.name(), status, last);
      end
      if (status == 1 && data !== r.line[beat])
        return $sformatf("beat %0d of the completion of %s carries wrong data", beat, r.name());
      if (last) begin
        r.done = 1;
        r.done_cycle = cycle;
        owner[id] = null;
        by_tag.delete(int'(r.tag));
        by_header.delete(r.header);
        if (r.nacked != '0)
          recent[r.header] = r;
        if (!is_reserved(id))
          freed = int'(id);
        cpl_count++;
        completed++;
      end
      return "";
    endfunction

  endclass

endpackage
