`timescale 1ns / 1ps

// Vector word (192 bits, from gen_cordic_vectors.py): [186:184] func, [183:160] a_re,
// [159:140] a_im, [139:120] b_re, [119:100] b_im, [99:80] p, [79:70] exp, [69:66] out_exp,
// [65] half, [64] negate, [63:44] expected re, [43:24] expected im, [23:0] expected kt.
// Word 0 holds the number of vectors.
module cfp_cordic_tb;

  localparam int TAG_WIDTH   = 10;
  localparam int MAX_VECTORS = 200000;
  localparam int RING        = 64;
  localparam int KLOG        = 5;

  logic                 clk_core = 1'b0;
  logic                 rst_n;
  logic                 in_valid;
  logic [2:0]           in_func;
  logic [23:0]          in_a_re;
  logic [19:0]          in_a_im;
  logic [19:0]          in_b_re;
  logic [19:0]          in_b_im;
  logic [19:0]          in_p;
  logic [9:0]           in_exp;
  logic [3:0]           in_out_exp;
  logic                 in_half;
  logic                 in_negate;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [2:0]           out_func;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [19:0]          out_re;
  logic [19:0]          out_im;
  logic [23:0]          out_kt;

  always #0.5 clk_core = ~clk_core;

  cfp_cordic #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_func    (in_func),
    .in_a_re    (in_a_re),
    .in_a_im    (in_a_im),
    .in_b_re    (in_b_re),
    .in_b_im    (in_b_im),
    .in_p       (in_p),
    .in_exp     (in_exp),
    .in_out_exp (in_out_exp),
    .in_half    (in_half),
    .in_negate  (in_negate),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_func   (out_func),
    .out_tag    (out_tag),
    .out_re     (out_re),
    .out_im     (out_im),
    .out_kt     (out_kt)
  );

  logic [191:0] vectors [MAX_VECTORS + 1];
  int           count;

  // reservations of the F2 slot and the expected result of each cycle
  bit           entry_busy    [RING];
  bit           expect_valid  [RING];
  int           expect_vector [RING];

  int           now;
  int           next_vector;
  int           idle_left;
  bit           issuing;
  bit           check_outputs;
  int           checked;
  int           mismatches;
  int           per_function  [6];
  int           unexpected;
  int           dropped;

  function automatic bit two_pass(input logic [2:0] func);
    return func == 3'd0 || func == 3'd2;
  endfunction

  task automatic report(input int index, input string what);
    if (mismatches < 20) begin
      $display("MISMATCH vector %0d cycle %0d: %s (func %0d re %h im %h kt %h, expected re %h im %h kt %h)",
               index, now, what, out_func, out_re, out_im, out_kt,
               vectors[index][63:44], vectors[index][43:24], vectors[index][23:0]);
    end
    mismatches++;
  endtask

  // outputs of the cycle that ends at this edge
  task automatic check_cycle();
    int slot;
    int index;

    slot = now % RING;
    if (expect_valid[slot]) begin
      index = expect_vector[slot];
      if (out_valid !== 1'b1) begin
        report(index, "no result in its cycle");
      end else if (out_func !== vectors[index][186:184] || out_tag !== TAG_WIDTH'(index)) begin
        report(index, "wrong function or tag");
      end else if (vectors[index][186:184] == KLOG) begin
        if (out_kt !== vectors[index][23:0]) begin
          report(index, "kt");
        end
      end else if (out_re !== vectors[index][63:44] || out_im !== vectors[index][43:24]) begin
        report(index, "re or im");
      end
      checked++;
      per_function[vectors[index][186:184]]++;
    end else if (out_valid !== 1'b0 && check_outputs) begin
      unexpected++;
      if (unexpected < 10) begin
        $display("UNEXPECTED result in cycle %0d (tag %0d)", now, out_tag);
      end
    end
    expect_valid[slot] = 1'b0;
    entry_busy[slot]   = 1'b0;
  endtask

  // drive the operands of cycle now + 1, or random data while idle
  task automatic drive_cycle();
    logic [191:0] v;
    int           issue;
    bit           second;

    issue = now + 1;
    in_valid   <= 1'b0;
    in_func    <= 3'($urandom);
    in_a_re    <= 24'($urandom);
    in_a_im    <= 20'($urandom);
    in_b_re    <= 20'($urandom);
    in_b_im    <= 20'($urandom);
    in_p       <= 20'($urandom);
    in_exp     <= 10'($urandom);
    in_out_exp <= 4'($urandom);
    in_half    <= 1'($urandom);
    in_negate  <= 1'($urandom);
    in_tag     <= TAG_WIDTH'($urandom);

    if (!issuing || next_vector > count) begin
      return;
    end
    if (idle_left > 0) begin
      idle_left--;
      return;
    end

    v      = vectors[next_vector];
    second = two_pass(v[186:184]);
    if (entry_busy[(issue + 2) % RING] || (second && entry_busy[(issue + 24) % RING])) begin
      return;
    end

    entry_busy[(issue + 2) % RING] = 1'b1;
    if (second) begin
      entry_busy[(issue + 24) % RING] = 1'b1;
    end
    expect_valid[(issue + (second ? 48 : 26)) % RING]  = 1'b1;
    expect_vector[(issue + (second ? 48 : 26)) % RING] = next_vector;

    in_valid   <= 1'b1;
    in_func    <= v[186:184];
    in_a_re    <= v[183:160];
    in_a_im    <= v[159:140];
    in_b_re    <= v[139:120];
    in_b_im    <= v[119:100];
    in_p       <= v[99:80];
    in_exp     <= v[79:70];
    in_out_exp <= v[69:66];
    in_half    <= v[65];
    in_negate  <= v[64];
    in_tag     <= TAG_WIDTH'(next_vector);
    next_vector++;

    // mostly back to back, sometimes a gap
    case ($urandom_range(9))
      0:       idle_left = $urandom_range(6, 1);
      1, 2:    idle_left = 1;
      default: idle_left = 0;
    endcase
  endtask

  always @(posedge clk_core) begin
    check_cycle();
    drive_cycle();
    now++;
  end

  // results still in flight when the reset is taken never appear
  task automatic drop_expectations();
    for (int i = 0; i < RING; i++) begin
      dropped += int'(expect_valid[i]);
      expect_valid[i] = 1'b0;
      entry_busy[i]   = 1'b0;
    end
  endtask

  // the control below changes on falling edges, away from the sampling edge
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  initial begin
    string file;
    int    corrupt;
    int    first_count;

    if (!$value$plusargs("vectors=%s", file)) begin
      file = "build/unit/cordic_vectors.hex";
    end
    $readmemh(file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "cfp_cordic_tb: no vectors in %s", file);
    end
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      vectors[corrupt][44] = ~vectors[corrupt][44];
      vectors[corrupt][0]  = ~vectors[corrupt][0];
      $display("expected result of vector %0d changed on purpose", corrupt);
    end

    now           = 0;
    next_vector   = 1;
    idle_left     = 0;
    issuing       = 1'b0;
    check_outputs = 1'b0;
    rst_n         = 1'b0;
    for (int i = 0; i < RING; i++) begin
      expect_valid[i] = 1'b0;
      entry_busy[i]   = 1'b0;
    end
    wait_cycles(4);
    rst_n         = 1'b1;
    check_outputs = 1'b1;

    // main run over most of the vectors
    first_count = count - 300;
    issuing = 1'b1;
    wait (next_vector > first_count);
    wait_cycles(1);
    issuing = 1'b0;
    wait_cycles(60);

    // reset in mid-traffic: nothing issued before it may leave the pipeline
    issuing = 1'b1;
    wait (next_vector > first_count + 60);
    wait_cycles(1);
    issuing = 1'b0;
    rst_n   = 1'b0;
    wait_cycles(1);
    drop_expectations();
    wait_cycles(1);
    rst_n   = 1'b1;
    wait_cycles(60);

    // the rest after the reset
    issuing = 1'b1;
    wait (next_vector > count);
    wait_cycles(1);
    issuing = 1'b0;
    wait_cycles(60);

    if (mismatches == 0 && unexpected == 0 && dropped > 0 && checked + dropped == count) begin
      $display("cfp_cordic_tb PASS: %0d vectors checked bit for bit at t+26 and t+48 (LOG %0d, LOGR %0d, EXP %0d, EXPR %0d, FIN %0d, KLOG %0d), 0 mismatches; %0d in flight at the mid-traffic reset, none of them left",
               checked, per_function[0], per_function[1], per_function[2], per_function[3], per_function[4], per_function[5], dropped);
      $finish;
    end else begin
      $fatal(1, "cfp_cordic_tb FAIL: %0d checked and %0d dropped at the reset of %0d vectors, %0d mismatches, %0d unexpected results",
             checked, dropped, count, mismatches, unexpected);
    end
  end

endmodule
