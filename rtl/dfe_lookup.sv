// Lookup pipeline and four-way forwarding table.
module dfe_lookup
  import dfe_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             port_rst,       // core reset, asserted asynchronously

  // WEST EDGE
  input  logic                             map_lkp_valid,
  output logic                             map_lkp_ready,
  input  logic [REGION_W-1:0]              map_lkp_region,
  input  logic [SLOT_W-1:0]                map_lkp_slot,
  output logic                             map_rsp_valid,
  output logic                             map_rsp_hit,
  output logic [REGION_W-1:0]              map_rsp_region,
  output logic [SLOT_W-1:0]                map_rsp_slot,

  // CONTEXT TABLE
  input  logic [CTX_N-1:0]                 ctx_valid,
  input  logic [CTX_N-1:0][REGION_W-1:0]   ctx_region,
  input  logic [CTX_N-1:0]                 ctx_visible,
  input  logic [CTX_N-1:0][1:0]            ctx_way,

  // TABLE UPDATES
  input  logic                             fi_valid,
  output logic                             fi_ready,
  input  logic [1:0]                       fi_way,
  input  logic [7:0]                       fi_set,
  input  logic [REGION_W-1:0]              fi_tag,
  input  logic [REGION_W-1:0]              fi_region,
  input  logic [SLOT_W-1:0]                fi_slot,
  input  logic                             fc_valid,
  input  logic [1:0]                       fc_way,
  input  logic                             fc_parity
);

  localparam int WAY_N = 4;
  localparam int SET_N = 256;

  // REQUEST REGISTER
  logic                 ready_q;
  logic                 request_valid;
  logic [REGION_W-1:0]  request_region;
  logic [SLOT_W-1:0]    request_slot;

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= map_lkp_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    request_region <= map_lkp_region;
    request_slot   <= map_lkp_slot;
  end

  assign map_lkp_ready = ready_q;

  // CONTEXT CAM
  logic [CTX_N-1:0] cam_match;
  logic [1:0]       cam_way;

  always_comb begin
    cam_way = 2'd0;
    for (int c = 0; c < CTX_N; c++) begin
      cam_match[c] = ctx_valid[c] & ctx_visible[c] & (ctx_region[c] == request_region);
      cam_way      = cam_way | ({2{cam_match[c]}} & ctx_way[c]);
    end
  end

  logic                 read_valid;     // macro read stage
  logic                 read_hit;
  logic [1:0]           read_way;
  logic [REGION_W-1:0]  read_region;
  logic [SLOT_W-1:0]    read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_hit   <= 1'b0;
    end else begin
      read_valid <= request_valid;
      read_hit   <= request_valid & (|cam_match);
    end
  end

  always_ff @(posedge clk) begin
    read_way    <= cam_way;
    read_region <= request_region;
    read_slot   <= request_slot;
  end

  logic [7:0] read_set;

  assign read_set = {read_region[0], read_slot};

  // INSERT WRITES
  // Each entry is written in its own way's macro and again in the other macro of the pair (ways 0
  // and 1, ways 2 and 3), so that a lookup in every cycle cannot hold an insert off. An insert first
  // writes the copies that the lookup leaves free, and in the next cycle a lookup whose own copy sits
  // in the macro still due reads its other copy, so no insert takes more than two cycles.
  logic       avoid_valid;       // second cycle of an insert, its last copy due in avoid_macro
  logic [1:0] avoid_macro;
  logic       home_done;         // the first cycle wrote the copy in the insert's own way
  logic       home_taken;
  logic       mirror_taken;
  logic       write_home;
  logic       write_mirror;
  logic       read_copy;         // the lookup reads its copy in the other macro of the pair
  logic [1:0] read_macro;
  logic       insert;

  assign home_taken   = read_hit & (read_way == fi_way);
  assign mirror_taken = read_hit & (read_way == (fi_way ^ 2'd1));
  assign write_home   = fi_valid & (avoid_valid ? ~home_done : ~home_taken);
  assign write_mirror = fi_valid & (avoid_valid ? home_done : ~mirror_taken);
  assign fi_ready     = avoid_valid | ~(home_taken | mirror_taken);
  assign insert       = fi_valid & fi_ready;

  assign read_copy  = avoid_valid & (read_way == avoid_macro);
  assign read_macro = read_way ^ {1'b0, read_copy};

  always_ff @(posedge clk) begin
    if (rst) begin
      avoid_valid <= 1'b0;
    end else begin
      avoid_valid <= fi_valid & ~fi_ready;
    end
  end

  always_ff @(posedge clk) begin
    home_done   <= write_home;
    avoid_macro <= fi_way ^ {1'b0, write_home};
  end

  // EVEN ENTRY
  // A word holds an even slot and the odd slot above it, and the macros have no write mask. A
  // source's inserts arrive in slot order, so the last even entry is written again beside the odd one.
  logic        even_valid;
  logic [1:0]  even_way;
  logic [6:0]  even_word;        // parity, slot[6:1]
  logic [30:0] even_entry;
  logic [30:0] insert_entry;     // slot, new region, tag
  logic        even_match;
  logic [63:0] insert_word;

  assign insert_entry = {fi_slot, fi_region, fi_tag};
  assign even_match   = even_valid & fi_set[0] & (even_way == fi_way) & (even_word == fi_set[7:1]);

  always_comb begin
    if (!fi_set[0]) begin
      insert_word = {33'd0, insert_entry};
    end else if (even_match) begin
      insert_word = {1'b0, insert_entry, 1'b0, even_entry};
    end else begin
      insert_word = {1'b0, insert_entry, 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_valid <= 1'b0;
    end else if (insert) begin
      even_valid <= ~fi_set[0];
    end
  end

  always_ff @(posedge clk) begin
    if (insert && !fi_set[0]) begin
      even_way   <= fi_way;
      even_word  <= fi_set[7:1];
      even_entry <= insert_entry;
    end
  end

  // VALID BITS
  logic [WAY_N*SET_N-1:0]      entry_valid;    // bit {way, set}

  logic [SET_N-1:0] set_select;
  logic [WAY_N-1:0] way_insert;
  logic [WAY_N-1:0] way_clear;

  always_comb begin
    for (int s = 0; s < SET_N; s++) begin
      set_select[s] = (fi_set == 8'(s));
    end
    for (int w = 0; w < WAY_N; w++) begin
      way_insert[w] = insert & (fi_way == 2'(w));
      way_clear[w]  = fc_valid & (fc_way == 2'(w));
    end
  end

  // A clear and an insert in one cycle leave the inserted entry valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int w = 0; w < WAY_N; w++) begin
        for (int s = 0; s < SET_N; s++) begin
          if (way_insert[w] && set_select[s]) begin
            entry_valid[w*SET_N+s] <= 1'b1;
          end else if (way_clear[w] && fc_parity == s[7]) begin
            entry_valid[w*SET_N+s] <= 1'b0;
          end
        end
      end
    end
  end

  // WAY MACROS
  // word {copy, parity, slot[6:1]}, copy 1 for the other way of the pair
  logic [7:0]             read_address;
  logic [WAY_N*64-1:0]    way_rdata;

  assign read_address = {read_copy, read_set[7:1]};

  for (genvar w = 0; w < WAY_N; w++) begin : g_way
    logic way_read;
    logic home_write;
    logic mirror_write;

    assign way_read     = read_hit & (read_macro == 2'(w));
    assign home_write   = write_home & (fi_way == 2'(w));
    assign mirror_write = write_mirror & ((fi_way ^ 2'd1) == 2'(w));

    dfe_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (way_read | home_write | mirror_write),
      .we    (home_write | mirror_write),
      .addr  (way_read ? read_address : {fi_way[0] ^ 1'(w), fi_set[7:1]}),
      .wdata (insert_word),
      .rdata (way_rdata[64*w +: 64])
    );
  end

  // COMPARE STAGE
  logic read_valid_bit;

  assign read_valid_bit = entry_valid[{read_way, read_set}];

  logic                 compare_valid;
  logic                 compare_hit;
  logic [7:0]           compare_pick;     // one-hot macro and half of the entry
  logic [REGION_W-1:0]  compare_region;
  logic [SLOT_W-1:0]    compare_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_hit   <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_hit   <= read_hit & read_valid_bit;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2*WAY_N; h++) begin
      compare_pick[h] <= {read_macro, read_slot[0]} == 3'(h);
    end
    compare_region <= read_region;
    compare_slot   <= read_slot;
  end

  logic [30:0] compare_entry;    // slot, new region, tag
  logic        redirect;

  always_comb begin
    compare_entry = '0;
    for (int h = 0; h < 2*WAY_N; h++) begin
      compare_entry = compare_entry | ({31{compare_pick[h]}} & way_rdata[32*h +: 31]);
    end
  end

  assign redirect = compare_hit & (compare_entry[11:0] == compare_region);

  // RESPONSE REGISTER
  logic response_valid;

  always_ff @(posedge clk or posedge port_rst) begin
    if (port_rst) begin
      response_valid <= 1'b0;
    end else if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_rsp_hit    <= redirect;
    map_rsp_region <= redirect ? compare_entry[23:12] : compare_region;
    map_rsp_slot   <= redirect ? compare_entry[30:24] : compare_slot;
  end

  assign map_rsp_valid = response_valid;

endmodule
