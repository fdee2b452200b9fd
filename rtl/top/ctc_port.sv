// Client port pipeline from the request input to the crossbar queues (P1 to P3).
module ctc_port
  import ctc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CLIENT PORT
  input  logic                 client_valid,
  output logic                 client_ready,
  input  logic [REQ_W-1:0]     client_request,

  // DESCRIPTOR TABLE ACCESS FROM THE REGISTERS
  input  logic                 ready_next,      // tables initialized from the next cycle on
  input  logic                 table_select,    // this port's table is taken this cycle
  input  logic                 table_write,
  input  logic [7:0]           table_address,
  input  logic [DESC_W-1:0]    table_write_data,
  output logic [DESC_W-1:0]    table_read_data,

  // HASH MASKS, INDEX 2 * LAYOUT + CHANNEL BIT
  input  logic [7:0][30:0]     hash_mask,

  // CROSSBAR QUEUES
  output logic [3:0]           send,
  output logic [XB_W-1:0]      send_data,
  input  logic [3:0]           credit_return,

  // STATUS
  output logic                 error_opcode,
  output logic                 error_noncompressible,
  output logic                 empty
);

  // PORT ENABLE
  // The input buffer is held in reset until the tables are initialized, so the client valid enters it ungated
  logic port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  // P1 INPUT SKID BUFFER
  logic             skid_in_ready;
  logic             p1_valid;
  logic             p1_advance;
  logic [REQ_W-1:0] p1_request;

  ctc_skid #(
    .WIDTH (REQ_W)
  ) u_input (
    .clk       (clk),
    .rst_n     (port_ready),
    .in_valid  (client_valid),
    .in_ready  (skid_in_ready),
    .in_data   (client_request),
    .out_valid (p1_valid),
    .out_ready (p1_advance),
    .out_data  (p1_request)
  );

  // The port's ready is a copy of the buffer's ready taken from its next state, so the output comes straight from a flop
  logic client_transfer;
  logic spare_next;

  assign client_transfer = client_valid & client_ready;
  assign spare_next = ~(p1_advance | ~p1_valid) & (client_transfer | ~skid_in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_ready <= 1'b0;
    end else begin
      client_ready <= ready_next & ~spare_next;
    end
  end

  // Opcode handling
  logic             p1_compressed_write;
  logic             p1_reserved;
  logic [REQ_W-1:0] p1_request_fixed;

  // Codes 2 to 7: reserved, clear and flush
  assign p1_compressed_write = p1_request[OPCODE_LO + 3];
  assign p1_reserved = ~p1_compressed_write & (p1_request[OPCODE_LO + 1 +: 2] != 2'b00);

  always_comb begin
    p1_request_fixed = p1_request;
    if (p1_reserved) begin
      p1_request_fixed[OPCODE_LO +: 4] = OP_READ;
    end
    if (p1_compressed_write) begin
      p1_request_fixed[SECTORS_LO +: 4] = 4'b1111;
    end
  end

  // P2 DESCRIPTOR READ
  logic             p2_valid;
  logic             p2_room;
  logic             p2_advance;
  logic             p2_fresh;       // the SRAM output holds this request's descriptor
  logic [REQ_W-1:0] p2_request;

  assign p2_room = ~p2_valid | p2_advance;
  assign p1_advance = p1_valid & p2_room & ~table_select;

  logic        sram_enable;
  logic [7:0]  sram_address;

  assign sram_enable = p1_advance | table_select;
  assign sram_address = table_select ? table_address : p1_request[SURFACE_LO +: 8];

  ctc_sram_256x64 u_table (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (table_select & table_write),
    .addr  (sram_address),
    .wdata (table_write_data),
    .rdata (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_fresh <= 1'b0;
    end else begin
      p2_valid <= p1_advance | (p2_valid & ~p2_advance);
      p2_fresh <= p1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_advance) begin
      p2_request <= p1_request_fixed;
    end
  end

  // P3 METADATA ADDRESS AND CHANNEL HASH
  logic [MLINE_W-1:0] read_line;

  assign read_line = table_read_data[DESC_OFFSET_LO +: MLINE_W] + {10'd0, p2_request[39:14]};

  // The SRAM output is lost after a cycle without a read, so a stalled port keeps the fields derived from it
  logic               hold_clock;
  logic [MLINE_W-1:0] hold_line;
  logic [1:0]         hold_layout;
  logic               hold_compressible;

  ctc_clock_gate u_hold_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (p2_fresh & ~p2_advance),
    .scan_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_line <= read_line;
    hold_layout <= table_read_data[DESC_LAYOUT_LO +: 2];
    hold_compressible <= table_read_data[DESC_COMP_BIT];
  end

  logic [MLINE_W-1:0]  metadata_line;
  logic [NIBBLE_W-1:0] nibble;
  logic [1:0]          layout;
  logic                compressible;

  assign metadata_line = p2_fresh ? read_line : hold_line;
  assign layout = p2_fresh ? table_read_data[DESC_LAYOUT_LO +: 2] : hold_layout;
  assign compressible = p2_fresh ? table_read_data[DESC_COMP_BIT] : hold_compressible;
  assign nibble = p2_request[13:9];

  // Channel bits for all four layouts are formed from the address alone, so the SRAM word only selects one pair
  logic [7:0] layout_hash;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      layout_hash[index] = p2_request[7 + index % 2] ^ (^(p2_request[39:9] & hash_mask[index]));
    end
  end

  logic [1:0] channel;
  logic [3:0] target;

  assign channel = layout_hash[2 * layout +: 2];
  assign target = 4'b0001 << channel;

  // Credit count for each of the four queues of this port
  logic [3:0][1:0] credit;
  logic [3:0][1:0] credit_next;
  logic [3:0]      credit_available;
  logic [3:0]      p3_target;
  logic            p3_room;
  logic [XB_W-1:0] p3_data;

  assign send = p3_target & credit_available;
  assign p3_room = (p3_target == 4'b0000) | (send != 4'b0000);
  assign p2_advance = p2_valid & p3_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_target <= 4'b0000;
    end else if (p3_room) begin
      p3_target <= p2_advance ? target : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_advance) begin
      p3_data[REQ_W-1:0] <= p2_request;
      p3_data[XB_MLINE_LO +: MLINE_W] <= metadata_line;
      p3_data[XB_NIBBLE_LO +: NIBBLE_W] <= nibble;
      p3_data[XB_COMP_BIT] <= compressible;
    end
  end

  assign send_data = p3_data;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_next[slice] = credit[slice] - {1'b0, send[slice]} + {1'b0, credit_return[slice]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{2'd2}};
      credit_available <= 4'b1111;
    end else begin
      credit <= credit_next;
      for (int slice = 0; slice < 4; slice++) begin
        credit_available[slice] <= (credit_next[slice] != 2'd0);
      end
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_opcode <= 1'b0;
      error_noncompressible <= 1'b0;
    end else begin
      error_opcode <= p1_advance & p1_reserved;
      error_noncompressible <= p2_advance & p2_request[OPCODE_LO + 3] & ~compressible;
    end
  end

  assign empty = ~p1_valid & ~p2_valid & (p3_target == 4'b0000);

endmodule
