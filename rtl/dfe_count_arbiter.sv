// Bank arbitration of the internal count operations with the wait limit.
module dfe_count_arbiter
  import dfe_pkg::*;
#(
  parameter int REQUEST_N = 6,
  parameter int WAIT_LIMIT = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [REQUEST_N-1:0]          request,
  input  logic [REQUEST_N-1:0][1:0]     request_bank,
  input  logic [BANK_N-1:0]             bank_taken,        // a link update enters the bank
  output logic [REQUEST_N-1:0]          grant,

  output logic [BANK_N-1:0]             bank_forced,       // links keep off the bank this cycle
  output logic [BANK_N-1:0]             bank_forced_next
);

  localparam int AGE_W = $clog2(WAIT_LIMIT) + 1;

  logic [REQUEST_N-1:0][AGE_W-1:0] age;         // cycles waited so far
  logic [REQUEST_N-1:0]            aged;

  // PICK PER BANK
  // Requests that reached the limit go first, then the lowest index.
  always_comb begin
    grant = '0;
    for (int bank = 0; bank < BANK_N; bank++) begin
      logic [REQUEST_N-1:0] candidate;
      logic [REQUEST_N-1:0] first;
      logic                 found;

      for (int i = 0; i < REQUEST_N; i++) begin
        candidate[i] = request[i] & (request_bank[i] == 2'(bank));
      end
      if ((candidate & aged) != '0) begin
        candidate = candidate & aged;
      end

      first = '0;
      found = 1'b0;
      for (int i = 0; i < REQUEST_N; i++) begin
        if (candidate[i] && !found) begin
          first[i] = 1'b1;
          found    = 1'b1;
        end
      end

      if (!bank_taken[bank]) begin
        grant = grant | first;
      end
    end
  end

  // WAIT AGES
  always_comb begin
    for (int i = 0; i < REQUEST_N; i++) begin
      aged[i] = age[i] >= AGE_W'(WAIT_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      for (int i = 0; i < REQUEST_N; i++) begin
        if (request[i] && !grant[i]) begin
          age[i] <= aged[i] ? age[i] : age[i] + 1'b1;
        end else begin
          age[i] <= '0;
        end
      end
    end
  end

  // FORCED BANKS
  // A request that loses in its limit-th cycle of waiting owns its bank in the next one.
  always_comb begin
    bank_forced_next = '0;
    for (int i = 0; i < REQUEST_N; i++) begin
      if (request[i] && !grant[i] && age[i] >= AGE_W'(WAIT_LIMIT - 1)) begin
        bank_forced_next[request_bank[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_forced <= '0;
    end else begin
      bank_forced <= bank_forced_next;
    end
  end

endmodule
