// Ingress register and the 256-word intake FIFO.
// Every word accepted on desc_in spends one cycle in the port register and then
// either goes straight on to the tenant stage, when the FIFO is empty and the
// tenant stage takes it, or is written into the FIFO. The FIFO keeps even words
// in one register file and odd words in the other, and its head is the output
// of the register file that was read last, so the tenant stage sees a word two
// cycles after it was written.
module qrl_top_intake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_early_n,
  input  logic        units_done,
  input  logic        desc_in_valid,
  input  logic [63:0] desc_in_data,
  output logic        desc_in_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  logic        port_valid;
  logic [63:0] port_data;
  logic        port_next_valid;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored_count;
  logic [8:0]  stored_next;
  logic        stored_empty;
  logic        stored_head_valid;
  logic        stored_head_bank;
  logic [63:0] bank_read_data [2];

  logic        bypass;
  logic        pop_stored;
  logic        store;
  logic        fetch;

  // Port register
  assign port_next_valid = desc_in_valid && desc_in_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_next_valid) begin
      port_data <= desc_in_data;
    end
  end

  // Head selection
  assign bypass = !stored_head_valid && stored_empty;
  assign head_valid = stored_head_valid || (bypass && port_valid);
  assign head_data = stored_head_valid ? bank_read_data[stored_head_bank] : port_data;

  assign pop_stored = head_pop && stored_head_valid;
  assign store = port_valid && !(head_pop && bypass);
  assign fetch = !stored_empty && (!stored_head_valid || pop_stored);

  // Occupancy after this edge, each case formed ahead of the late store and
  // fetch, and so are its tests for the ready. A fetch without a store always
  // leaves room, because desc_in takes a word only with at most 255 stored.
  logic [8:0] stored_up;
  logic [8:0] stored_down;
  logic       empty_next;
  logic       room_up;
  logic       room_same;
  logic       room_next;

  assign stored_up = stored_count + 9'd1;
  assign stored_down = stored_count - 9'd1;
  assign room_up = port_next_valid ? stored_count < 9'd254 : stored_count < 9'd255;
  assign room_same = port_next_valid ? stored_count < 9'd255 : stored_count < 9'd256;

  always_comb begin
    stored_next = stored_count;
    empty_next = stored_empty;
    room_next = room_same;
    if (store && !fetch) begin
      stored_next = stored_up;
      empty_next = 1'b0;
      room_next = room_up;
    end
    if (fetch && !store) begin
      stored_next = stored_down;
      empty_next = stored_count == 9'd1;
      room_next = 1'b1;
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      stored_empty <= 1'b1;
      stored_head_valid <= 1'b0;
      stored_head_bank <= 1'b0;
      desc_in_ready <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
        stored_head_bank <= read_pointer[0];
      end
      stored_count <= stored_next;
      stored_empty <= empty_next;
      stored_head_valid <= fetch || (stored_head_valid && !pop_stored);

      // Room for the word in the port register and one more behind it. The ready takes the reset
      // from the tree's level above the intake's leaf, so it is low at the edge that clears the intake.
      desc_in_ready <= reset_early_n && units_done && room_next;
    end
  end

  // Storage ports, each loaded a cycle ahead from the next state, so that
  // every register file pin is driven by a register of its own. Every word in
  // the port register is written, even one that bypasses the FIFO, because
  // the store decision waits on head_pop. Such a word lands in a free slot
  // that the next store overwrites. The read port reads the word at the read
  // pointer once it is stored, without waiting for the fetch. That bank never
  // holds the head, so the early read changes nothing that the head shows.
  logic [7:0] write_pointer_next;
  logic [7:0] read_pointer_next;

  assign write_pointer_next = store ? write_pointer + 8'd1 : write_pointer;
  assign read_pointer_next = fetch ? read_pointer + 8'd1 : read_pointer;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       write_en;
    logic [6:0] write_addr;
    logic       read_en;
    logic [6:0] read_addr;
    logic       loaded;
    logic       loaded_next;

    // The bank shows the word at the read pointer until the fetch takes it
    assign loaded_next = (read_en || loaded) && !fetch;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_en <= 1'b0;
        write_addr <= '0;
        read_en <= 1'b0;
        read_addr <= '0;
        loaded <= 1'b0;
      end else begin
        write_en <= port_next_valid && write_pointer_next[0] == 1'(bank);
        write_addr <= write_pointer_next[7:1];
        read_en <= !empty_next && read_pointer_next[0] == 1'(bank) && !loaded_next;
        read_addr <= read_pointer_next[7:1];
        loaded <= loaded_next;
      end
    end

    qrl_rf_128x64 u_storage (
      .clk        (clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (bank_read_data[bank]),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (port_data),
      .write_mask ({64{1'b1}})
    );
  end

endmodule
