// One shadow bank: two 256 x 128 macros, the read row beside them and the merge.
module rsb_bank #(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         check_read,
  input  logic [2:0]   check_bank,
  input  logic [7:0]   check_row,
  input  logic         write_read,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic         commit,
  input  logic [2:0]   commit_bank,
  input  logic [7:0]   commit_row,
  input  logic [255:0] bus_data,
  input  logic [31:0]  bus_strobe,

  input  logic [255:0] check_chain_in,
  output logic [255:0] check_chain_out,
  input  logic [255:0] prior_chain_in,
  output logic [255:0] prior_chain_out
);

  logic         check_here;
  logic         read_here;
  logic         commit_here;
  logic         enable;
  logic [7:0]   address;
  logic [255:0] macro_data;
  logic [255:0] merged;

  logic         row_load;
  logic         data_load;
  logic         check_return;
  logic         row_clk;
  logic         data_clk;
  logic [255:0] row;
  logic [255:0] data;
  logic [31:0]  strobe;

  // MACRO PORT
  // The arbiter never sends two accesses to one bank in a cycle.
  assign check_here = check_read & (check_bank == INDEX);
  assign read_here = write_read & (write_bank == INDEX);
  assign commit_here = commit & (commit_bank == INDEX);
  assign enable = check_here | read_here | commit_here;

  always_comb begin
    if (commit_here)
      address = commit_row;
    else if (check_here)
      address = check_row;
    else
      address = write_row;
  end

  for (genvar i = 0; i < 32; i++) begin : g_merge
    assign merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : row[8*i +: 8];
  end

  rsb_sram_256x128 u_low (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable),
    .write       (commit_here),
    .address     (address),
    .write_data  (merged[127:0]),
    .read_data   (macro_data[127:0])
  );

  rsb_sram_256x128 u_high (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (enable),
    .write       (commit_here),
    .address     (address),
    .write_data  (merged[255:128]),
    .read_data   (macro_data[255:128])
  );

  // READ ROW AND WRITE DATA
  always_ff @(posedge clk)
    if (!rst_n) begin
      row_load <= 1'b0;
      data_load <= 1'b0;
      check_return <= 1'b0;
    end else begin
      row_load <= check_here | read_here;
      data_load <= read_here;
      check_return <= row_load & ~data_load;
    end

  rsb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  rsb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge row_clk)
    row <= macro_data;

  always_ff @(posedge data_clk) begin
    data <= bus_data;
    strobe <= bus_strobe;
  end

  // RETURN BUSES
  // The banks are chained, so each return bus is one bus along the row.
  assign check_chain_out = check_chain_in | (check_return ? row : '0);
  assign prior_chain_out = prior_chain_in | (commit_here ? row : '0);

  // HAZARDS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(check_here && read_here));
      assert (!(commit_here && (check_here || read_here)));
    end

endmodule
