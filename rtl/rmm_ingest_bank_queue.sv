// Write queue of the ingest for one circular-buffer bank, with read-modify-write of partial words.
module rmm_ingest_bank_queue (
  input  logic        clk,
  input  logic        rst_n,

  // PUSH
  input  logic        push,
  input  logic [7:0]  push_row,
  input  logic [63:0] push_data,
  input  logic        push_merge,       // OR the stored word into this one before writing
  output logic        full,
  output logic        idle,

  // BANK PORT
  output logic        bank_req,
  output logic        bank_we,
  output logic [7:0]  bank_row,
  output logic [63:0] bank_wdata,
  input  logic        bank_grant,
  input  logic [63:0] bank_rdata
);

  localparam int DEPTH = 2;
  localparam int INDEX = $clog2(DEPTH);

  // ENTRIES
  logic [7:0]       entry_row  [0:DEPTH-1];
  logic [63:0]      entry_data [0:DEPTH-1];
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_merge;        // still needs the stored word
  logic [DEPTH-1:0] entry_read;         // read of the stored word issued
  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;

  // READ RETURN
  logic [2:0]       return_valid;
  logic [INDEX-1:0] return_entry [0:2];

  // REQUEST SELECT
  // Writes leave in order and reads for merge entries go ahead of them, oldest first.
  // A read never passes a write of its own row, because a ready write at the head
  // always takes the port and a word is merged at most once.
  logic             head_ready;
  logic             read_found;
  logic [INDEX-1:0] read_entry;
  logic             pop;
  logic             read_grant;

  assign head_ready = entry_valid[head] && !entry_merge[head];

  always_comb begin
    read_found = 1'b0;
    read_entry = head;
    for (int age = DEPTH - 1; age >= 0; age--) begin
      logic [INDEX-1:0] candidate;
      candidate = head + INDEX'(age);
      if (entry_valid[candidate] && entry_merge[candidate] && !entry_read[candidate]) begin
        read_found = 1'b1;
        read_entry = candidate;
      end
    end
  end

  assign full       = &entry_valid;
  assign idle       = !(|entry_valid);
  assign bank_req   = head_ready || read_found;
  assign bank_we    = head_ready;
  assign bank_row   = head_ready ? entry_row[head] : entry_row[read_entry];
  assign bank_wdata = entry_data[head];
  assign pop        = head_ready && bank_grant;
  assign read_grant = !head_ready && read_found && bank_grant;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      entry_valid  <= '0;
      entry_merge  <= '0;
      entry_read   <= '0;
      return_valid <= 3'd0;
    end else begin
      if (push) begin
        tail              <= tail + INDEX'(1);
        entry_valid[tail] <= 1'b1;
        entry_merge[tail] <= push_merge;
        entry_read[tail]  <= 1'b0;
      end
      if (pop) begin
        head              <= head + INDEX'(1);
        entry_valid[head] <= 1'b0;
      end
      if (read_grant)
        entry_read[read_entry] <= 1'b1;

      // Read data comes back three cycles after the grant.
      return_valid <= {return_valid[1:0], read_grant};
      if (return_valid[2])
        entry_merge[return_entry[2]] <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    return_entry[0] <= read_entry;
    return_entry[1] <= return_entry[0];
    return_entry[2] <= return_entry[1];
    if (push) begin
      entry_row[tail]  <= push_row;
      entry_data[tail] <= push_data;
    end
    if (return_valid[2])
      entry_data[return_entry[2]] <= entry_data[return_entry[2]] | bank_rdata;
  end

endmodule
