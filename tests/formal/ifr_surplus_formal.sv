// Formal top that runs the engine from free inputs in functional mode after a reset.
module ifr_surplus_formal (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  // RESULTS OF THE CHECKER
  logic no_ack_while_reading;
  logic mutant_ack;
  logic mutant_mismatch;
  logic control;
  logic cursor;
  logic before_unload;
  logic unloader;
  logic packer;
  logic buffer;
  logic stream;
  logic acknowledgements;
  logic descriptor_buffer;
  logic descriptor_landing;
  logic descriptor_stage;
  logic descriptor_out;
  logic descriptor_sent;
  logic save_done;

  // Every port that is not named here is a free input or an unused output.
  ifr_engine u_engine (
    .clk                                         (clk),
    .rst_n                                       (rst_n),
    .scan_en                                     (scan_en),
    .test_mode                                   (test_mode),
    .\u_surplus_check.holds_no_ack_while_reading (no_ack_while_reading),
    .\u_surplus_check.holds_mutant_ack           (mutant_ack),
    .\u_surplus_check.holds_mutant_mismatch      (mutant_mismatch),
    .\u_surplus_check.holds_control              (control),
    .\u_surplus_check.holds_cursor               (cursor),
    .\u_surplus_check.holds_before_unload        (before_unload),
    .\u_surplus_check.holds_unloader             (unloader),
    .\u_surplus_check.holds_packer               (packer),
    .\u_surplus_check.holds_buffer               (buffer),
    .\u_surplus_check.holds_stream               (stream),
    .\u_surplus_check.holds_acknowledgements     (acknowledgements),
    .\u_surplus_check.holds_descriptor_buffer    (descriptor_buffer),
    .\u_surplus_check.holds_descriptor_landing   (descriptor_landing),
    .\u_surplus_check.holds_descriptor_stage     (descriptor_stage),
    .\u_surplus_check.holds_descriptor_out       (descriptor_out),
    .\u_surplus_check.holds_descriptor_sent      (descriptor_sent),
    .\u_surplus_check.holds_save_done            (save_done)
  );

  // ASSUMPTIONS
  // rst_n is low in the first three cycles, which lets it through the synchronizer.
  logic [1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (cycle != 2'd3) begin
      assume (!rst_n);
    end
  end

  // PROPERTY
  always_comb begin
    a_no_ack_while_reading: assert (no_ack_while_reading);
  end

  // MUTANT AGAINST THE DESIGN
  always_comb begin
    a_mutant_ack: assert (mutant_ack);
    a_mutant_mismatch: assert (mutant_mismatch);
  end

  // STRENGTHENING INVARIANTS
  always_comb begin
    a_control: assert (control);
    a_cursor: assert (cursor);
    a_before_unload: assert (before_unload);
    a_unloader: assert (unloader);
    a_packer: assert (packer);
    a_buffer: assert (buffer);
    a_stream: assert (stream);
    a_acknowledgements: assert (acknowledgements);
    a_descriptor_buffer: assert (descriptor_buffer);
    a_descriptor_landing: assert (descriptor_landing);
    a_descriptor_stage: assert (descriptor_stage);
    a_descriptor_out: assert (descriptor_out);
    a_descriptor_sent: assert (descriptor_sent);
    a_save_done: assert (save_done);
  end

endmodule
