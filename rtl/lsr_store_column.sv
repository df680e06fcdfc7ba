module lsr_store_column #(
  parameter int COLUMN = 0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [3:0]    req_valid,
  input  logic [3:0]    req_parity,
  input  logic [11:0]   req_phase,
  input  logic [31:0]   req_addr,
  input  logic [1023:0] chain_in,
  output logic [1023:0] chain_out,
  input  logic          wr_valid,
  input  logic [2:0]    wr_phase,
  input  logic          wr_parity,
  input  logic [7:0]    wr_addr,
  input  logic [255:0]  wr_data,
  output logic [1:0]    slot_free
);

  // bank index is 2 * local phase + row parity, parity 0 being the north (even row) bank
  logic [3:0][3:0]   request_hit;
  logic              column_requested;
  logic [3:0][3:0]   hit;
  logic [3:0][7:0]   address;
  logic              address_clk;
  logic [1:0]        slot_write;
  logic [1:0]        slot_parity;
  logic [1:0][7:0]   slot_address;
  logic [1:0][255:0] slot_data;
  logic [3:0]        bank_read;
  logic [3:0][7:0]   read_address;
  logic [3:0]        bank_write;
  logic [3:0]        bank_enable;
  logic [3:0][7:0]   bank_address;
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write;
  logic [3:0][7:0]   sram_address;
  logic [3:0][255:0] read_data;
  logic [3:0][255:0] bank_word;
  logic [3:0][3:0]   select;
  // Kept as nets so that synthesis cannot merge the OR trees of neighbouring columns: merged, the
  // read data of columns 0 and 3 ran to the channels of columns 1 and 2, which overflowed in global
  // routing (run r04, congestion report).
  (* keep *) logic [3:0][255:0] column_word;

  // request decode
  for (genvar port = 0; port < 4; port++) begin : port_match
    for (genvar bank = 0; bank < 4; bank++) begin : bank_match
      assign request_hit[port][bank] = req_valid[port]
                                    && req_phase[3*port+1 +: 2] == 2'(COLUMN)
                                    && req_phase[3*port] == 1'(bank / 2)
                                    && req_parity[port] == 1'(bank % 2);
    end
  end

  assign column_requested = |request_hit;

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= '0;
    end else begin
      hit <= request_hit;
    end
  end

  lsr_clock_gate address_gate (
    .clk         (clk),
    .enable      (column_requested),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= req_addr;
  end

  // write slots
  for (genvar slot = 0; slot < 2; slot++) begin : write_slot
    logic         load;
    logic         free;
    logic         held_clk;
    logic         held_parity;
    logic [7:0]   held_address;
    logic [255:0] held_data;

    assign load = wr_valid && wr_phase == 3'(2 * COLUMN + slot) && free;

    lsr_clock_gate slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_parity <= wr_parity;
      held_address <= wr_addr;
      held_data <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        free <= 1'b1;
      end else if (load) begin
        free <= 1'b0;
      end else if (slot_write[slot]) begin
        free <= 1'b1;
      end
    end

    // a full slot writes whenever no port reads its bank
    assign slot_write[slot] = !free && !(held_parity ? bank_read[2*slot+1] : bank_read[2*slot]);

    assign slot_free[slot] = free;
    assign slot_parity[slot] = held_parity;
    assign slot_address[slot] = held_address;
    assign slot_data[slot] = held_data;
  end

  // bank arbiter
  for (genvar bank = 0; bank < 4; bank++) begin : bank_select
    assign bank_read[bank] = hit[0][bank] | hit[1][bank] | hit[2][bank] | hit[3][bank];
    assign read_address[bank] = ({8{hit[0][bank]}} & address[0])
                              | ({8{hit[1][bank]}} & address[1])
                              | ({8{hit[2][bank]}} & address[2])
                              | ({8{hit[3][bank]}} & address[3]);
    assign bank_write[bank] = slot_write[bank/2] && slot_parity[bank/2] == 1'(bank % 2);
    assign bank_enable[bank] = bank_read[bank] | bank_write[bank];
    assign bank_address[bank] = bank_read[bank] ? read_address[bank] : slot_address[bank/2];
  end

  // columns 2 and 3 read one cycle later, so the halves of the chain meet at the east register
  if (COLUMN >= 2) begin : late_read
    logic [3:0][3:0] select_early;
    logic            bank_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        sram_enable <= '0;
        select_early <= '0;
        select <= '0;
      end else begin
        sram_enable <= bank_enable;
        select_early <= hit;
        select <= select_early;
      end
    end

    lsr_clock_gate bank_gate (
      .clk         (clk),
      .enable      (|bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      sram_write <= bank_write;
      sram_address <= bank_address;
    end
  end else begin : early_read
    assign sram_enable = bank_enable;
    assign sram_write = bank_write;
    assign sram_address = bank_address;

    always_ff @(posedge clk) begin
      if (reset) begin
        select <= '0;
      end else begin
        select <= hit;
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : bank_slice
    logic sram_clk;

    lsr_clock_gate sram_gate (
      .clk         (clk),
      .enable      (sram_enable[bank]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk)
    );

    lsr_sram_256x256 sram (
      .clk          (sram_clk),
      .enable       (sram_enable[bank]),
      .write_enable (sram_write[bank]),
      .address      (sram_address[bank]),
      .write_data   (slot_data[bank/2]),
      .read_data    (read_data[bank])
    );

    // Word 319 ends a row, and when its last pair comes just before line y - 5 starts, the word is
    // still in the packer's output or in its slot at the first reads of that line. A read of the
    // phase-7 banks therefore takes the newest word for its address: the packer's, else the slot's,
    // else the bank's. Every other word of a row is written at least 8.9 ns earlier, in time.
    if (COLUMN == 3 && bank >= 2) begin : newest_word
      logic [7:0] read_address_held;
      logic       from_packer;
      logic       from_slot;

      // on the column clock, so that the tree balances it with the other registers
      always_ff @(posedge clk) begin
        if (sram_enable[bank]) begin
          read_address_held <= sram_address[bank];
        end
      end

      assign from_packer = wr_valid
                        && wr_phase == 3'd7
                        && wr_parity == 1'(bank % 2)
                        && wr_addr == read_address_held;
      assign from_slot = slot_parity[1] == 1'(bank % 2) && slot_address[1] == read_address_held;
      assign bank_word[bank] = from_packer ? wr_data : (from_slot ? slot_data[1] : read_data[bank]);
    end else begin : bank_only
      assign bank_word[bank] = read_data[bank];
    end
  end

  // crossbar stage
  for (genvar port = 0; port < 4; port++) begin : chain_stage
    assign column_word[port] = chain_in[256*port +: 256]
                             | ({256{select[port][0]}} & bank_word[0])
                             | ({256{select[port][1]}} & bank_word[1])
                             | ({256{select[port][2]}} & bank_word[2])
                             | ({256{select[port][3]}} & bank_word[3]);
  end

  if (COLUMN == 1) begin : chain_register
    logic [3:0] west_request;
    logic [3:0] west_hit;
    logic [3:0] west_fetch;
    logic [3:0] chain_held;

    // a port loads when columns 0 or 1 deliver its word, and once more to clear it
    for (genvar port = 0; port < 4; port++) begin : west_match
      assign west_request[port] = req_valid[port] && !req_phase[3*port+2];
    end

    // held starts set so that reset clears the register
    always_ff @(posedge clk) begin
      if (reset) begin
        west_hit <= '0;
        west_fetch <= '0;
        chain_held <= '1;
      end else begin
        west_hit <= west_request;
        west_fetch <= west_hit;
        chain_held <= west_fetch;
      end
    end

    for (genvar port = 0; port < 4; port++) begin : port_register
      logic         word_clk;
      logic [255:0] word;

      lsr_clock_gate word_gate (
        .clk         (clk),
        .enable      (west_fetch[port] | chain_held[port]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= column_word[port];
      end

      assign chain_out[256*port +: 256] = word;
    end
  end else begin : chain_pass
    assign chain_out = column_word;
  end

endmodule
