// Bank arbitration of the internal count operations with the wait limit.
module dfe_count_arbiter
  import dfe_pkg::*;
#(
  parameter int                   REQUEST_N  = 10,
  parameter logic [REQUEST_N-1:0] FIRST      = '0,    // requests served ahead of the links
  parameter logic [REQUEST_N-1:0] EARLY      = '0,    // requests served behind the links, ahead of the rest
  parameter int                   WAIT_LIMIT = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [REQUEST_N-1:0][BANK_N-1:0] request_target,  // one-hot bank of each request
  input  logic [REQUEST_N-1:0]          request_blocked,   // asks but may not take its bank yet
  input  logic [REQUEST_N-1:0]          request_urgent,    // served with the FIRST requests
  input  logic [BANK_N-1:0]             bank_link,         // a link update can enter the bank
  output logic [REQUEST_N-1:0]          grant,
  output logic [BANK_N-1:0][REQUEST_N-1:0] bank_grant,
  output logic [BANK_N-1:0]             bank_held,         // links keep off the bank this cycle
  output logic [REQUEST_N-1:0]          aged
);

  localparam int AGE_W = $clog2(WAIT_LIMIT) + 1;

  logic [REQUEST_N-1:0]            request;
  logic [REQUEST_N-1:0][AGE_W-1:0] age;         // cycles waited so far
  logic [BANK_N-1:0][REQUEST_N-1:0] candidate;
  logic [BANK_N-1:0]               bank_aged;
  logic [BANK_N-1:0]               bank_first;
  logic [REQUEST_N-1:0]            first;

  // PICK PER BANK
  // Requests that reached the limit go first, then parked updates and urgent requests, then the
  // links, then the early requests, then the lowest index.
  assign first = FIRST | request_urgent;

  always_comb begin
    for (int bank = 0; bank < BANK_N; bank++) begin
      for (int i = 0; i < REQUEST_N; i++) begin
        candidate[bank][i] = request_target[i][bank];
      end
      bank_aged[bank]  = (candidate[bank] & aged) != '0;
      bank_first[bank] = (candidate[bank] & first) != '0;
    end
  end

  assign bank_held = bank_aged | bank_first;

  always_comb begin
    for (int i = 0; i < REQUEST_N; i++) begin
      request[i] = request_target[i] != '0;
    end
  end

  always_comb begin
    grant = '0;
    bank_grant = '0;
    for (int bank = 0; bank < BANK_N; bank++) begin
      logic [REQUEST_N-1:0] choice;
      logic                 found;

      if (bank_aged[bank]) begin
        choice = candidate[bank] & aged;
      end else if (bank_first[bank]) begin
        choice = candidate[bank] & first;
      end else if (bank_link[bank]) begin
        choice = '0;
      end else if ((candidate[bank] & EARLY) != '0) begin
        choice = candidate[bank] & EARLY;
      end else begin
        choice = candidate[bank];
      end

      found = 1'b0;
      for (int i = 0; i < REQUEST_N; i++) begin
        if (choice[i] && !found) begin
          grant[i] = 1'b1;
          bank_grant[bank][i] = 1'b1;
          found    = 1'b1;
        end
      end
    end
  end

  // WAIT AGES
  // A blocked request ages as well, so its source can hold back whatever blocks it.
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
        if ((request[i] || request_blocked[i]) && !grant[i]) begin
          age[i] <= aged[i] ? age[i] : age[i] + 1'b1;
        end else begin
          age[i] <= '0;
        end
      end
    end
  end

endmodule
