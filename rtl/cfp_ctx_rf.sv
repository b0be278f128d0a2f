module cfp_ctx_rf #(
  parameter int NODE_CONTEXTS = 12,
  parameter int WORDS         = 12,
  parameter int READ_COPIES   = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [3:0]  write_context,
  input  logic [3:0]  write_word,
  input  logic [39:0] write_data,

  input  logic [READ_COPIES-1:0][3:0] read_0_context,
  input  logic [READ_COPIES-1:0][3:0] read_0_word,
  output logic [39:0]                 read_0_data,

  input  logic [READ_COPIES-1:0][3:0] read_1_context,
  input  logic [READ_COPIES-1:0][3:0] read_1_word,
  output logic [39:0]                 read_1_data
);

  logic [39:0] word [NODE_CONTEXTS][WORDS];

  for (genvar c = 0; c < NODE_CONTEXTS; c++) begin : gen_context
    logic        select;
    logic [39:0] data;

    // The write data reach a context only while it is written, so the data pins of the other words
    // stay still when the result buses move. A word loads only with its context selected.
    assign select = write_enable & (write_context == 4'(c));
    assign data   = write_data & {40{select}};

    for (genvar w = 0; w < WORDS; w++) begin : gen_word
      logic        enable;
      logic        gated_clk;
      logic [39:0] word_q;

      // the gate is held open in reset, as for every gated register of the tile
      assign enable = ~rst_n | (select & (write_word == 4'(w)));

      cfp_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word_q <= data;
      end

      assign word[c][w] = word_q;
    end
  end

  // two read ports, addresses registered by the sequencer, one copy for each group of contexts
  always_comb begin
    read_0_data = '0;
    read_1_data = '0;
    for (int c = 0; c < NODE_CONTEXTS; c++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (read_0_context[c * READ_COPIES / NODE_CONTEXTS] == 4'(c)
            && read_0_word[c * READ_COPIES / NODE_CONTEXTS] == 4'(w)) begin
          read_0_data = word[c][w];
        end
        if (read_1_context[c * READ_COPIES / NODE_CONTEXTS] == 4'(c)
            && read_1_word[c * READ_COPIES / NODE_CONTEXTS] == 4'(w)) begin
          read_1_data = word[c][w];
        end
      end
    end
  end

endmodule
