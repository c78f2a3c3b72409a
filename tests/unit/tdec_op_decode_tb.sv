// ============================================================================
// tdec_op_decode_tb.sv
// Operation decode, loop buffer legality and admission
// ============================================================================

`timescale 1ns/1ps

module tdec_op_decode_tb;

  import tdec_pkg::*;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic          op_valid;
  logic          op_ready;
  logic [63:0]   op_data;
  config_t       cfg;
  logic          cfg_valid;
  logic          bundle_write;
  logic [2:0]    bundle_slot;
  bundle_t       bundle_value;
  bundle_t [5:0] bundles;
  logic          start;
  logic          block_done;
  logic          block_in_flight;
  logic          bist_start_sync;
  logic          bist_request;
  logic          bist_go;
  logic          bist_finish;
  logic          bist_busy;

  tdec_op_decode dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .*
  );

  tdec_loop_buffer loop_buffer (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .write   (bundle_write),
    .slot    (bundle_slot),
    .value   (bundle_value),
    .bundles (bundles)
  );

  // --------------------------------------------------------------------------
  // Reference rules
  // --------------------------------------------------------------------------

  function automatic logic config_legal(input logic [63:0] w);
    int k;
    int f1;
    int f2;
    int iterations;
    int windows;
    k          = w[12:0];
    f1         = w[25:13];
    f2         = w[38:26];
    iterations = w[42:39];
    windows    = w[50:43];
    return (k >= 40) && (k <= 6144) && (k % 8 == 0) && (f1 % 2 == 1) && (f1 < k) && (f2 % 2 == 0) && (f2 < k)
           && (iterations >= 1) && (iterations <= 8) && (windows == (k + 127) / 128);
  endfunction

  // Standard program as bits [32:8] of each slot's BUNDLE word
  function automatic logic [24:0] standard_slot(input int slot);
    case (slot)
      0, 3:    return 25'h000_0003;
      1:       return 25'h00C_880F;
      2:       return 25'h04C_041D;
      4:       return 25'h00E_AA0F;
      default: return 25'h06E_061D;
    endcase
  endfunction

  // Entry fields FS, BS, BD, ED, TD from bit 13, bit n of the mask set where the phase uses field n
  function automatic logic entries_legal(input int phase, input logic [19:0] fields);
    logic [4:0] used;
    used = (phase == 0) ? 5'b00001 : (phase == 1) ? 5'b01110 : 5'b11010;
    for (int n = 0; n < 5; n++) begin
      if (!used[n] && fields[4 * n +: 4] != 0) return 1'b0;
      if (used[n] && n >= 2 && fields[4 * n +: 4] == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int word_kind(input logic [63:0] w);
    // 0 no effect, 1 config, 2 bundle, 3 load
    int phase;
    case (w[63:60])
      4'h1: return (w[59:55] == 0) ? 1 : 0;
      4'h2: begin
        if (w[59:33] != 0 || w[7:3] != 0 || w[2:0] > 5) return 0;
        phase = w[2:0] % 3;
        if (!entries_legal(phase, w[32:13])) return 0;
        if (phase == 0) return (w[12:8] == 5'h03) ? 2 : 0;
        if (phase == 1) return ((w[12:8] | 5'h08) == 5'h0F) ? 2 : 0;
        return ((w[12:8] | 5'h08) == 5'h1D) ? 2 : 0;
      end
      4'h3: return (w[59:0] == 0) ? 3 : 0;
      default: return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Word generator
  // --------------------------------------------------------------------------

  function automatic logic [63:0] random_word();
    logic [63:0] w;
    int          k;
    int          choice;
    choice = $urandom_range(0, 99);
    w      = '0;
    if (choice < 30) begin
      k        = 8 * $urandom_range(5, 768);
      w[63:60] = 4'h1;
      w[12:0]  = 13'(k);
      w[25:13] = 13'(($urandom_range(0, k - 1)) | 1);
      w[38:26] = 13'(($urandom_range(0, k - 1)) & ~1);
      w[42:39] = 4'($urandom_range(1, 8));
      w[50:43] = 8'((k + 127) / 128);
      w[54:51] = 4'($urandom);
      case ($urandom_range(0, 12))
        0: w[12:0]  = 13'($urandom_range(0, 8191));
        1: w[25:13] = w[25:13] & ~13'd1;
        2: w[38:26] = w[38:26] | 13'd1;
        3: w[42:39] = $urandom_range(0, 1) ? 4'd0 : 4'($urandom_range(9, 15));
        4: w[50:43] = w[50:43] + 8'(($urandom_range(0, 1)) ? 1 : -1);
        5: w[59:55] = 5'(1 << $urandom_range(0, 4));
        6: w[25:13] = 13'(k + 1);
        7: w[12:0]  = 13'(k + $urandom_range(1, 7));
        default: ;
      endcase
    end else if (choice < 60) begin
      w[63:60] = 4'h2;
      w[2:0]   = 3'($urandom_range(0, 7));
      w[32:8]  = standard_slot(w[2:0] % 6);
      case (w[2:0] % 3)
        0: w[12:8] = 5'h03;
        1: w[12:8] = $urandom_range(0, 1) ? 5'h0F : 5'h07;
        default: w[12:8] = $urandom_range(0, 1) ? 5'h1D : 5'h15;
      endcase

      // Used fields moved to other entries, which may be 0
      if ($urandom_range(0, 1)) begin
        case (w[2:0] % 3)
          0: w[16:13] = 4'($urandom);
          1: begin w[20:17] = 4'($urandom); w[24:21] = 4'($urandom); w[28:25] = 4'($urandom); end
          default: begin w[20:17] = 4'($urandom); w[28:25] = 4'($urandom); w[32:29] = 4'($urandom); end
        endcase
      end
      case ($urandom_range(0, 10))
        0: w[12:8] = 5'($urandom);
        1: w[12:8] = w[12:8] | 5'h08;
        2: w[$urandom_range(33, 59)] = 1'b1;
        3: w[$urandom_range(3, 7)] = 1'b1;
        4: w[13 + 4 * $urandom_range(0, 4) +: 4] = 4'($urandom);
        5: w[32:13] = 20'($urandom);
        default: ;
      endcase
    end else if (choice < 75) begin
      w[63:60] = 4'h3;
      if ($urandom_range(0, 5) == 0) w[$urandom_range(0, 59)] = 1'b1;
    end else if (choice < 85) begin
      w[63:60] = 4'h0;
      if ($urandom_range(0, 3) == 0) w[$urandom_range(0, 59)] = 1'b1;
    end else begin
      w = {$urandom, $urandom};
      w[63:60] = 4'($urandom_range(4, 15));
    end
    return w;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model, updated at each edge from the values before it
  // --------------------------------------------------------------------------

  logic          model_in_flight;
  logic          model_pending;
  logic          model_active;
  logic          model_previous;
  logic          model_ready;
  logic          model_start;
  logic          model_request;
  logic          model_go;
  logic [63:0]   staged_word;
  logic          staged_valid;
  config_t       model_cfg;
  logic          model_cfg_valid;
  bundle_t [5:0] model_bundles;
  int            errors;
  int            loads;
  int            starts;
  int            configs;
  int            bundle_writes;
  int            bist_runs;
  int            joint_cases;
  int            field_drops;

  task automatic apply_word(input logic [63:0] w);
    logic [63:0] standard_fields;
    standard_fields        = w;
    standard_fields[32:13] = 20'(standard_slot(w[2:0] % 6) >> 5);
    if (word_kind(w) == 0 && word_kind(standard_fields) == 2)
      field_drops++;
    case (word_kind(w))
      1: begin
        model_cfg.block_size   = w[12:0];
        model_cfg.f1           = w[25:13];
        model_cfg.f2           = w[38:26];
        model_cfg.iterations   = w[42:39];
        model_cfg.window_count = w[50:43];
        model_cfg.scale        = w[54:51];
        model_cfg_valid        = config_legal(w);
        configs++;
      end
      2: begin
        model_bundles[w[2:0]] = bundle_t'(w[32:8]);
        bundle_writes++;
      end
      default: ;
    endcase
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_in_flight = 1'b0;
      model_pending   = 1'b0;
      model_active    = 1'b0;
      model_previous  = 1'b0;
      model_ready     = 1'b0;
      model_start     = 1'b0;
      model_request   = 1'b0;
      model_go        = 1'b0;
      staged_valid    = 1'b0;
      model_cfg       = '0;
      model_cfg_valid = 1'b0;
      for (int slot = 0; slot < 6; slot++)
        model_bundles[slot] = bundle_t'(standard_slot(slot));
    end else begin
      logic accepted;
      logic load;
      logic new_request;
      logic launch;
      accepted = op_valid && op_ready;
      load     = accepted && word_kind(op_data) == 3;
      if (op_ready !== model_ready) begin
        $display("ERROR %0t: op_ready %b expected %b", $time, op_ready, model_ready);
        errors++;
      end
      if (load && (model_pending || bist_start_sync && !model_previous)) joint_cases++;
      if (staged_valid) apply_word(staged_word);
      staged_valid    = accepted;
      staged_word     = op_data;
      new_request     = bist_start_sync && !model_previous && !model_pending && !model_active;
      launch          = model_pending && !model_in_flight;
      model_in_flight = load || (model_in_flight && !block_done);
      model_pending   = new_request || (model_pending && !launch);
      model_active    = launch || (model_active && !bist_finish);
      model_previous  = bist_start_sync;
      model_ready     = !model_in_flight && !model_pending && !model_active;
      model_start     = load;
      model_request   = new_request;
      model_go        = launch;
      if (load) loads++;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (start !== model_start || bist_request !== model_request || bist_go !== model_go) begin
        $display("ERROR %0t: start %b request %b go %b, expected %b %b %b", $time, start, bist_request, bist_go, model_start, model_request, model_go);
        errors++;
      end
      if (block_in_flight !== model_in_flight || bist_busy !== (model_pending || model_active)) begin
        $display("ERROR %0t: in flight %b busy %b", $time, block_in_flight, bist_busy);
        errors++;
      end
      if (cfg !== model_cfg || cfg_valid !== model_cfg_valid) begin
        $display("ERROR %0t: cfg %h valid %b expected %h %b", $time, cfg, cfg_valid, model_cfg, model_cfg_valid);
        errors++;
      end
      if (bundles !== model_bundles) begin
        $display("ERROR %0t: bundles %h expected %h", $time, bundles, model_bundles);
        errors++;
      end
      if (start) starts++;
      if (bist_go) bist_runs++;
      if (bist_go && block_in_flight) begin
        $display("ERROR %0t: BIST launched with a block in flight", $time);
        errors++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Partners
  // --------------------------------------------------------------------------

  int done_delay;
  int finish_delay;
  int valid_rate;

  // Sequencer holds a word until it is taken
  always @(posedge clk) begin
    logic taken;
    taken = op_valid && op_ready;
    #1;
    if (!rst_n) begin
      op_valid = 1'b0;
    end else if (taken || !op_valid) begin
      op_valid = ($urandom_range(1, 100) <= valid_rate);
      op_data  = random_word();
    end
  end

  // Block finishes some cycles after it starts
  always @(posedge clk) begin
    #1;
    block_done = 1'b0;
    if (start) done_delay = $urandom_range(1, 40);
    if (done_delay > 0) begin
      done_delay--;
      if (done_delay == 0) block_done = 1'b1;
    end
  end

  always @(posedge clk) begin
    #1;
    bist_finish = 1'b0;
    if (bist_go) finish_delay = $urandom_range(1, 30);
    if (finish_delay > 0) begin
      finish_delay--;
      if (finish_delay == 0) bist_finish = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    errors          = 0;
    loads           = 0;
    starts          = 0;
    configs         = 0;
    bundle_writes   = 0;
    bist_runs       = 0;
    joint_cases     = 0;
    field_drops     = 0;
    done_delay      = 0;
    finish_delay    = 0;
    valid_rate      = 0;
    op_valid        = 1'b0;
    op_data         = '0;
    block_done      = 1'b0;
    bist_finish     = 1'b0;
    bist_start_sync = 1'b0;
    rst_n           = 1'b1;
    #1;
    rst_n           = 1'b0;
    repeat (3) @(posedge clk);
    #2;
    if (op_ready !== 1'b0) begin
      $display("ERROR: op_ready high in reset");
      errors++;
    end
    rst_n = 1'b1;

    // Random operation words with BIST requests
    valid_rate = 70;
    for (int n = 0; n < 40000; n++) begin
      @(posedge clk);
      #2;
      if ($urandom_range(0, 199) == 0) bist_start_sync = ~bist_start_sync;
    end

    // BIST request in the same cycle as an accepted LOAD
    for (int n = 0; n < 20; n++) begin
      valid_rate = 0;
      bist_start_sync = 1'b0;
      wait (op_ready && !op_valid && done_delay == 0 && finish_delay == 0);
      @(negedge clk);
      op_valid        = 1'b1;
      op_data         = {4'h3, 60'd0};
      bist_start_sync = 1'b1;
      @(posedge clk);
      #2;
      if (!start && !block_in_flight) begin
        $display("ERROR: LOAD not taken");
        errors++;
      end
      repeat (60) @(posedge clk);
    end

    // Reset with words in flight
    valid_rate = 80;
    repeat (50) @(posedge clk);
    #3;
    rst_n = 1'b0;
    #2;
    if (op_ready !== 1'b0 || cfg_valid !== 1'b0 || start !== 1'b0) begin
      $display("ERROR: reset did not clear the front end");
      errors++;
    end
    #30;
    rst_n = 1'b1;
    repeat (2000) @(posedge clk);

    $display("%0d configs, %0d bundle writes, %0d bundles dropped for their entry fields, %0d loads, %0d starts, %0d BIST runs, %0d LOAD-with-BIST cases",
             configs, bundle_writes, field_drops, loads, starts, bist_runs, joint_cases);
    if (starts != loads || configs < 100 || bundle_writes < 100 || field_drops < 100 || bist_runs < 10 || joint_cases < 5) begin
      $display("ERROR: coverage or start count");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
