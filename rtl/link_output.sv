// Link output stage
module link_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  input  logic        link_ready,
  output logic        link_valid,
  output logic [15:0] link_data,
  output logic        link_last,
  output logic        frame_sent
);

  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_last;
  logic        output_free;

  // Keep link_ready on the output register and the skid flag only
  assign output_free = !link_valid || link_ready;
  assign word_ready = !skid_valid;

  // Load the output register from the skid entry first, and hold the data pins between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
      link_last <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        link_valid <= 1'b1;
        link_data <= skid_data;
        link_last <= skid_last;
      end else if (word_valid) begin
        link_valid <= 1'b1;
        link_data <= word_data;
        link_last <= word_last;
      end else begin
        link_valid <= 1'b0;
      end
    end
  end

  // Park a word that arrives while the output register is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !output_free;
    end else begin
      skid_valid <= word_valid && !output_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (!skid_valid) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // Flag each completed frame one cycle after its last word is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= link_valid && link_ready && link_last;
    end
  end

endmodule
