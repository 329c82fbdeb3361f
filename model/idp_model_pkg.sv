package idp_model_pkg;

  // REGISTER MAP
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_CTRL           = 12'h004;
  localparam bit [11:0] REG_BATCH          = 12'h008;
  localparam bit [11:0] REG_STATUS         = 12'h00C;
  localparam bit [11:0] REG_OWNER_LO       = 12'h010;
  localparam bit [11:0] REG_OWNER_HI       = 12'h014;
  localparam bit [11:0] REG_IDS_IN         = 12'h020;
  localparam bit [11:0] REG_BATCHES_OUT    = 12'h024;
  localparam bit [11:0] REG_DUPLICATES     = 12'h028;
  localparam bit [11:0] REG_COLLISIONS     = 12'h02C;
  localparam bit [11:0] REG_COUNT_CLEAR    = 12'h030;
  localparam bit [11:0] REG_BIST_CTRL      = 12'h040;
  localparam bit [11:0] REG_BIST_STATUS    = 12'h044;
  localparam bit [11:0] REG_BIST_FAIL_TOP  = 12'h048;
  localparam bit [11:0] REG_BIST_FAIL_PART = 12'h04C;

  localparam bit [31:0] ID_VALUE       = 32'h1D90_0002;
  localparam bit [31:0] BATCH_RESET    = 32'h0000_00FF;
  localparam bit [31:0] OWNER_LO_RESET = 32'h7654_3210;
  localparam bit [31:0] OWNER_HI_RESET = 32'hFEDC_BA98;

  localparam int STATUS_IDLE        = 0;
  localparam int STATUS_BIST_BUSY   = 1;
  localparam int STATUS_INGEST_OPEN = 2;

  // COUNT_CLEAR bits [3:0]
  localparam int COUNT_IDS_IN      = 0;
  localparam int COUNT_BATCHES_OUT = 1;
  localparam int COUNT_DUPLICATES  = 2;
  localparam int COUNT_COLLISIONS  = 3;
  localparam bit [3:0] COUNT_CLEAR_ALL = 4'hF;

  // A write with no counter selected clears all four.
  function automatic bit [3:0] count_clear_select(bit [31:0] data);
    return data[3:0] == 4'h0 ? COUNT_CLEAR_ALL : data[3:0];
  endfunction

  localparam int BIST_DONE    = 0;
  localparam int BIST_FAIL    = 1;
  localparam int BIST_REFUSED = 2;

  // RESULT CODES
  localparam bit [1:0] VERDICT_UNIQUE    = 2'd0;
  localparam bit [1:0] VERDICT_DUPLICATE = 2'd1;
  localparam bit [1:0] VERDICT_COLLISION = 2'd2;

  localparam int DESTINATIONS  = 16;
  localparam int TABLE_ENTRIES = 256;
  localparam int LANES         = 4;

  typedef struct packed {
    bit [127:0] tdata;
    bit [15:0]  tkeep;
    bit [3:0]   tdest;
    bit         tlast;
    bit [31:0]  batch;     // batch number in the run
    bit [15:0]  beat;      // beat within the destination's packet
  } send_beat_t;

  typedef struct packed {
    bit [255:0] tdata;
    bit [31:0]  tkeep;
    bit         tlast;
    bit [31:0]  batch;
    bit [15:0]  beat;
  } inverse_beat_t;

  // HASH AND ITS INVERSE
  function automatic bit [63:0] idp_hash(bit [63:0] x);
    bit [63:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 7);
    y = y ^ (y << 17);
    return y;
  endfunction

  function automatic bit [63:0] idp_unhash(bit [63:0] y);
    bit [63:0] x;
    x = y ^ (y << 17) ^ (y << 34) ^ (y << 51);
    x = x ^ (x >> 7) ^ (x >> 14) ^ (x >> 21) ^ (x >> 28) ^ (x >> 35) ^ (x >> 42) ^ (x >> 49) ^ (x >> 56) ^ (x >> 63);
    x = x ^ (x << 13) ^ (x << 26) ^ (x << 39) ^ (x << 52);
    return x;
  endfunction

  function automatic bit [3:0] dest_of(bit [63:0] id);
    bit [63:0] y;
    y = idp_hash(id);
    return y[3:0];
  endfunction

  function automatic bit [7:0] index_of(bit [63:0] id);
    bit [63:0] y;
    y = idp_hash(id);
    return y[11:4];
  endfunction

  function automatic bit [51:0] tag_of(bit [63:0] id);
    bit [63:0] y;
    y = idp_hash(id);
    return y[63:12];
  endfunction

  function automatic bit [63:0] make_id(bit [3:0] dest, bit [7:0] index, bit [51:0] tag);
    return idp_unhash({tag, index, dest});
  endfunction

  // ONE BATCH
  class idp_batch;
    int unsigned number;
    int unsigned beats;
    bit [63:0]   owner_map;                // {OWNER_HI, OWNER_LO} sampled at the first beat
    bit [63:0]   ids[$];

    int unsigned histogram[DESTINATIONS];
    int unsigned base[DESTINATIONS];
    bit          table_used[DESTINATIONS][TABLE_ENTRIES];
    bit [51:0]   table_tag[DESTINATIONS][TABLE_ENTRIES];
    bit [9:0]    table_slot[DESTINATIONS][TABLE_ENTRIES];

    bit [1:0]    verdict[$];
    bit [9:0]    slot[$];
    bit [15:0]   result[$];
    bit [63:0]   sent[DESTINATIONS][$];
    send_beat_t  send_beats[DESTINATIONS][$];
    inverse_beat_t inverse_beats[$];
    int unsigned duplicates;
    int unsigned collisions;

    function new(int unsigned number, int unsigned beats, bit [63:0] owner_map);
      this.number = number;
      this.beats = beats;
      this.owner_map = owner_map;
    endfunction

    function bit [3:0] owner(int unsigned dest);
      return owner_map[4*dest +: 4];
    endfunction

    function int unsigned id_count();
      return beats * LANES;
    endfunction

    function bit [255:0] beat_data(int unsigned beat);
      bit [255:0] data;
      for (int lane = 0; lane < LANES; lane++)
        data[64*lane +: 64] = ids[LANES*beat + lane];
      return data;
    endfunction

    function void evaluate();
      int unsigned running;
      int unsigned counter[DESTINATIONS];

      // histogram and base offsets
      for (int d = 0; d < DESTINATIONS; d++)
        histogram[d] = 0;
      foreach (ids[i])
        histogram[dest_of(ids[i])]++;
      running = 0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        base[d] = running;
        counter[d] = running;
        running += histogram[d];
      end

      // tables start empty
      for (int d = 0; d < DESTINATIONS; d++) begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          table_used[d][e] = 1'b0;
          table_tag[d][e] = '0;
          table_slot[d][e] = '0;
        end
        sent[d].delete();
        send_beats[d].delete();
      end
      verdict.delete();
      slot.delete();
      result.delete();
      inverse_beats.delete();
      duplicates = 0;
      collisions = 0;

      // verdicts and slots in input order
      foreach (ids[i]) begin
        bit [63:0] y;
        bit [3:0]  d;
        bit [7:0]  index;
        bit [51:0] tag;
        bit [1:0]  v;
        bit [9:0]  s;
        y = idp_hash(ids[i]);
        d = y[3:0];
        index = y[11:4];
        tag = y[63:12];
        if (!table_used[d][index]) begin
          v = VERDICT_UNIQUE;
          s = counter[d][9:0];
          counter[d]++;
          table_used[d][index] = 1'b1;
          table_tag[d][index] = tag;
          table_slot[d][index] = s;
          sent[d].push_back(ids[i]);
        end else if (table_tag[d][index] == tag) begin
          v = VERDICT_DUPLICATE;
          s = table_slot[d][index];
          duplicates++;
        end else begin
          v = VERDICT_COLLISION;
          s = counter[d][9:0];
          counter[d]++;
          sent[d].push_back(ids[i]);
          collisions++;
        end
        verdict.push_back(v);
        slot.push_back(s);
        result.push_back({d, s, v});
      end

      // send packets, two IDs a beat
      for (int d = 0; d < DESTINATIONS; d++) begin
        for (int k = 0; k < sent[d].size(); k += 2) begin
          send_beat_t beat;
          beat = '0;
          beat.tdata[63:0] = sent[d][k];
          if (k + 1 < sent[d].size()) begin
            beat.tdata[127:64] = sent[d][k+1];
            beat.tkeep = 16'hffff;
          end else begin
            beat.tkeep = 16'h00ff;
          end
          beat.tdest = owner(d);
          beat.tlast = (k + 2 >= sent[d].size());
          beat.batch = number;
          beat.beat = 16'(k / 2);
          send_beats[d].push_back(beat);
        end
      end

      // inverse beats of 16 results
      for (int k = 0; 16 * k < result.size(); k++) begin
        inverse_beat_t beat;
        beat = '0;
        for (int j = 0; j < 16; j++) begin
          if (16 * k + j < result.size()) begin
            beat.tdata[16*j +: 16] = result[16*k + j];
            beat.tkeep[2*j +: 2] = 2'b11;
          end
        end
        beat.tlast = (16 * (k + 1) >= result.size());
        beat.batch = number;
        beat.beat = 16'(k);
        inverse_beats.push_back(beat);
      end
    endfunction
  endclass

  // REGISTERS AND COUNTERS
  class idp_registers;
    bit [31:0] ctrl;
    bit [31:0] batch;
    bit [31:0] owner_lo;
    bit [31:0] owner_hi;
    bit [31:0] ids_in;
    bit [31:0] batches_out;
    bit [31:0] duplicates;
    bit [31:0] collisions;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = '0;
      batch = BATCH_RESET;
      owner_lo = OWNER_LO_RESET;
      owner_hi = OWNER_HI_RESET;
      clear_counters(COUNT_CLEAR_ALL);
    endfunction

    function void clear_counters(bit [3:0] select);
      if (select[COUNT_IDS_IN])
        ids_in = '0;
      if (select[COUNT_BATCHES_OUT])
        batches_out = '0;
      if (select[COUNT_DUPLICATES])
        duplicates = '0;
      if (select[COUNT_COLLISIONS])
        collisions = '0;
    endfunction

    function bit mapped(bit [11:0] address);
      case ({address[11:2], 2'b00})
        REG_ID, REG_CTRL, REG_BATCH, REG_STATUS, REG_OWNER_LO, REG_OWNER_HI,
        REG_IDS_IN, REG_BATCHES_OUT, REG_DUPLICATES, REG_COLLISIONS, REG_COUNT_CLEAR,
        REG_BIST_CTRL, REG_BIST_STATUS, REG_BIST_FAIL_TOP, REG_BIST_FAIL_PART:
          return 1'b1;
        default:
          return 1'b0;
      endcase
    endfunction

    // Writes to BIST_CTRL are left to the caller, which knows whether the unit is idle.
    function void write(bit [11:0] address, bit [31:0] data);
      case ({address[11:2], 2'b00})
        REG_CTRL:        ctrl = {31'b0, data[0]};
        REG_BATCH:       batch = {24'b0, data[7:0]};
        REG_OWNER_LO:    owner_lo = data;
        REG_OWNER_HI:    owner_hi = data;
        REG_COUNT_CLEAR: clear_counters(count_clear_select(data));
        default: ;
      endcase
    endfunction

    // Value read back at an idle unit, with no BIST run since reset.
    function bit [31:0] read_idle(bit [11:0] address);
      case ({address[11:2], 2'b00})
        REG_ID:          return ID_VALUE;
        REG_CTRL:        return ctrl;
        REG_BATCH:       return batch;
        REG_STATUS:      return 32'h1;
        REG_OWNER_LO:    return owner_lo;
        REG_OWNER_HI:    return owner_hi;
        REG_IDS_IN:      return ids_in;
        REG_BATCHES_OUT: return batches_out;
        REG_DUPLICATES:  return duplicates;
        REG_COLLISIONS:  return collisions;
        default:         return '0;
      endcase
    endfunction

    function int unsigned batch_beats();
      return int'(batch[7:0]) + 1;
    endfunction

    function bit [63:0] owner_map();
      return {owner_hi, owner_lo};
    endfunction

    function void count_ids(int unsigned count);
      ids_in += count;
    endfunction

    function void count_batch(idp_batch finished);
      batches_out += 1;
      duplicates += finished.duplicates;
      collisions += finished.collisions;
    endfunction
  endclass

  // APB RELEASE
  // presetn is released through two pclk flip-flops, and the acknowledge
  // synchronizer leaves reset high. Edges are the rising edges of pclk from
  // the first one after presetn rises (edge 1), and the setup edge is the first
  // at which psel is sampled high (0 if psel rose while presetn was low). The
  // access then completes at the returned edge and reads like any other.
  localparam int APB_ACCESS_EDGES  = 4;
  localparam int APB_RELEASE_EDGES = 9;

  function automatic int unsigned apb_done_edge(int unsigned setup_edge);
    if (setup_edge + APB_ACCESS_EDGES < APB_RELEASE_EDGES)
      return APB_RELEASE_EDGES;
    return setup_edge + APB_ACCESS_EDGES;
  endfunction

  // SEND ARBITRATION
  // Once a destination's next beat belongs to a batch whose last inverse beat
  // has been accepted, at most this many beats of the other destinations of
  // its stream leave before that beat. Up to three beats granted earlier can
  // still be in the output stages, and the round robin then reaches the
  // destination after at most two more.
  localparam int SEND_WAIT_BEATS = 5;

  // BIST FAIL BITS
  // Macro m is bit m of {BIST_FAIL_PART, BIST_FAIL_TOP[5:0]}. Paths are below
  // idp_top, as the macro models' fault option reads them: without brackets
  // and without the u_ and g_ prefixes.
  localparam int BIST_MACROS = 38;

  function automatic string bist_macro_path(int unsigned macro);
    int unsigned part;
    int unsigned index;
    if (macro < 2)
      return $sformatf("staging%0d.ram", macro);
    if (macro < 6)
      return $sformatf("bank%0d.bank.rf", macro - 2);
    part = (macro - 6) / 8;
    index = (macro - 6) % 8;
    if (index < 4)
      return $sformatf("part%0d.engine%0d.table.ram", part, index);
    return $sformatf("part%0d.engine%0d.send.rf", part, index - 4);
  endfunction

  // Macros named by one entry of +macro_fault: '+'-separated parts of a path,
  // or "all".
  function automatic bit [BIST_MACROS-1:0] bist_faulty(string entry);
    bit [BIST_MACROS-1:0] faulty;
    string names[$];
    string name;
    faulty = '0;
    name = "";
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry[i] == "+") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else begin
        name = {name, entry.substr(i, i)};
      end
    end
    for (int m = 0; m < BIST_MACROS; m++) begin
      string path;
      path = bist_macro_path(m);
      foreach (names[k]) begin
        if (names[k] == "all")
          faulty[m] = 1'b1;
        for (int i = 0; i + names[k].len() <= path.len(); i++)
          if (path.substr(i, i + names[k].len() - 1) == names[k])
            faulty[m] = 1'b1;
      end
    end
    return faulty;
  endfunction

endpackage
