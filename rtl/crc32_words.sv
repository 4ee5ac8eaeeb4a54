// Ethernet CRC-32 over a run of 32-bit words, several words a beat.
module crc32_words #(
  parameter int WORDS   = 8,
  parameter int LATENCY = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [WORDS*32-1:0]  in_data,        // word 0 in the top bits
  input  logic [WORDS-1:0]     in_word_valid,  // bit WORDS-1 is word 0
  output logic                 out_valid,
  output logic [31:0]          out_fcs,        // first byte on the wire in [31:24]
  output logic                 out_good
);

  localparam int INPUT_STAGES = (LATENCY > 2) ? LATENCY - 2 : 0;
  localparam int COUNT_BITS   = $clog2(WORDS + 1);

  // CONSTANT MATRICES
  // The register holds the CRC reflected, as the serial Ethernet form does.
  // Row r of a matrix is the set of inputs whose sum gives bit r.
  function automatic logic [31:0] serial_word(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        feedback = crc[0] ^ word[24 - 8*b + i];
        crc = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
      end
    end
    return crc;
  endfunction

  function automatic logic [1023:0] transpose(input logic [1023:0] columns);
    logic [1023:0] rows;
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 32; c++)
        rows[32*r + c] = columns[32*c + r];
    return rows;
  endfunction

  // State after count zero words, as a function of the state before
  function automatic logic [1023:0] state_rows(input int count);
    logic [1023:0] columns;
    logic [31:0]   crc;
    for (int c = 0; c < 32; c++) begin
      crc = 32'h1 << c;
      for (int w = 0; w < count; w++)
        crc = serial_word(crc, 32'h0);
      columns[32*c +: 32] = crc;
    end
    return transpose(columns);
  endfunction

  // Contribution of one word followed by trailing zero words
  function automatic logic [1023:0] data_rows(input int trailing);
    logic [1023:0] columns;
    logic [31:0]   crc;
    for (int c = 0; c < 32; c++) begin
      crc = serial_word(32'h0, 32'h1 << c);
      for (int w = 0; w < trailing; w++)
        crc = serial_word(crc, 32'h0);
      columns[32*c +: 32] = crc;
    end
    return transpose(columns);
  endfunction

  // State after count words that start from the all-ones preset
  function automatic logic [31:0] preset_after(input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++)
      crc = serial_word(crc, 32'h0);
    return crc;
  endfunction

  // INPUT STAGES
  logic                 stage_valid [INPUT_STAGES+1];
  logic                 stage_first [INPUT_STAGES+1];
  logic                 stage_last  [INPUT_STAGES+1];
  logic [WORDS*32-1:0]  stage_data  [INPUT_STAGES+1];
  logic [WORDS-1:0]     stage_words [INPUT_STAGES+1];

  assign stage_valid[0] = in_valid;
  assign stage_first[0] = in_first;
  assign stage_last[0]  = in_last;
  assign stage_data[0]  = in_data;
  assign stage_words[0] = in_word_valid;

  for (genvar s = 1; s <= INPUT_STAGES; s++) begin : g_input
    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_valid[s] <= 1'b0;
      else
        stage_valid[s] <= stage_valid[s-1];
    end

    always_ff @(posedge clk) begin
      stage_first[s] <= stage_first[s-1];
      stage_last[s]  <= stage_last[s-1];
      stage_data[s]  <= stage_data[s-1];
      stage_words[s] <= stage_words[s-1];
    end
  end

  // ALIGN TO THE LAST WORD
  // Masked words are shifted down so that the last valid word sits in word WORDS-1,
  // which leaves the leading positions zero and lets one matrix serve each position.
  logic [WORDS*32-1:0]    masked;
  logic [WORDS*32-1:0]    aligned;
  logic [COUNT_BITS-1:0]  trailing;
  logic [WORDS:0]         count_hot;

  always_comb begin
    for (int w = 0; w < WORDS; w++)
      masked[32*w +: 32] = stage_data[INPUT_STAGES][32*w +: 32] & {32{stage_words[INPUT_STAGES][w]}};
  end

  always_comb begin
    trailing = COUNT_BITS'(WORDS);
    for (int w = WORDS - 1; w >= 0; w--)
      if (stage_words[INPUT_STAGES][w])
        trailing = COUNT_BITS'(w);
  end

  assign aligned = masked >> (32 * trailing);

  always_comb begin
    int ones;
    ones = 0;
    for (int w = 0; w < WORDS; w++)
      ones += int'(stage_words[INPUT_STAGES][w]);
    count_hot = '0;
    count_hot[ones] = 1'b1;
  end

  // STAGE 1: PARTIAL SUMS PER POSITION
  logic [31:0]     partial [WORDS];
  logic            partial_valid;
  logic            partial_first;
  logic            partial_last;
  logic [WORDS:0]  partial_count;

  for (genvar p = 0; p < WORDS; p++) begin : g_position
    localparam logic [1023:0] ROWS = data_rows(WORDS - 1 - p);
    logic [31:0] word;
    logic [31:0] sum;

    assign word = aligned[32*(WORDS-1-p) +: 32];

    always_comb begin
      for (int r = 0; r < 32; r++)
        sum[r] = ^(ROWS[32*r +: 32] & word);
    end

    always_ff @(posedge clk)
      partial[p] <= sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= stage_valid[INPUT_STAGES];
  end

  always_ff @(posedge clk) begin
    partial_first <= stage_first[INPUT_STAGES];
    partial_last  <= stage_last[INPUT_STAGES];
    partial_count <= count_hot;
  end

  // STAGE 2: STATE UPDATE
  logic [31:0] state;
  logic [31:0] contribution;
  logic [31:0] advanced [WORDS+1];
  logic [31:0] chosen;
  logic        done;

  always_comb begin
    contribution = '0;
    for (int p = 0; p < WORDS; p++)
      contribution ^= partial[p];
  end

  assign advanced[0] = partial_first ? 32'hFFFFFFFF : state;

  for (genvar k = 1; k <= WORDS; k++) begin : g_count
    localparam logic [1023:0] ROWS   = state_rows(k);
    localparam logic [31:0]   PRESET = preset_after(k);
    logic [31:0] moved;

    always_comb begin
      for (int r = 0; r < 32; r++)
        moved[r] = ^(ROWS[32*r +: 32] & state);
    end

    assign advanced[k] = partial_first ? PRESET : moved;
  end

  always_comb begin
    chosen = '0;
    for (int k = 0; k <= WORDS; k++)
      chosen |= advanced[k] & {32{partial_count[k]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= 32'hFFFFFFFF;
    else if (partial_valid)
      state <= chosen ^ contribution;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= partial_valid && partial_last;
  end

  // OUTPUTS
  logic [31:0] complement;
  logic [31:0] reversed;

  assign complement = ~state;

  always_comb begin
    for (int i = 0; i < 32; i++)
      reversed[i] = state[31 - i];
  end

  assign out_valid = done;
  assign out_fcs   = {complement[7:0], complement[15:8], complement[23:16], complement[31:24]};
  assign out_good  = (reversed == fcoe_pkg::CRC32_RESIDUE);

endmodule
