// Bank and prior store slots of the next cycle, with the check read first.
module rsb_bank_arbiter (
  input  logic       check_read,
  input  logic [2:0] check_bank,
  input  logic       prior_read,
  input  logic       prior_half,

  input  logic       candidate_valid,
  input  logic       candidate_null,
  input  logic [2:0] candidate_bank,

  input  logic       pending_valid,
  input  logic       pending_null,
  input  logic [2:0] pending_bank,

  output logic       grant,
  output logic       displace
);

  logic write_back;
  logic check_blocks;
  logic write_back_blocks;

  // All inputs describe the next cycle: the check's bank read, the check's
  // prior store read, the write-back of the pending beat, and the read of
  // the candidate beat. The half of a beat is bit 0 of its bank.
  assign displace = pending_valid & ~pending_null &
                    ((check_read & (check_bank == pending_bank)) | (prior_read & (prior_half == pending_bank[0])));

  assign write_back = pending_valid & ~pending_null & ~displace;
  assign check_blocks = check_read & (check_bank == candidate_bank);
  assign write_back_blocks = write_back & (pending_bank == candidate_bank);

  assign grant = candidate_valid & ~displace & (candidate_null | (~check_blocks & ~write_back_blocks));

endmodule
