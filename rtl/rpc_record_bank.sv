module rpc_record_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         init_active,
  input  logic [6:0]   init_row,

  input  logic         lookup_req,
  input  logic [6:0]   lookup_row,
  output logic [127:0] lookup_data,

  input  logic         read_req,
  input  logic [6:0]   read_row,
  output logic         read_ready,
  output logic [127:0] read_data,

  input  logic         write_req,
  input  logic [6:0]   write_row,
  input  logic [127:0] write_code,
  output logic         buffer_valid
);

  logic         port_enable;
  logic         port_write;
  logic         port_lookup;
  logic         port_read;
  logic [6:0]   port_row;
  logic [6:0]   early_row;
  logic         row_taken;

  logic [6:0]   buffer_row;
  logic [127:0] buffer_code;
  logic         buffer_issue;
  logic         buffer_hit;
  logic         write_through;
  logic         read_grant;

  logic         served_lookup;
  logic         served_read;
  logic [6:0]   served_row;
  logic [127:0] sram_data;

  // port order: lookup, buffered write, update read
  // An update read waits until the buffer has drained, and the update side
  // sends one write per read, so a write always finds the buffer free. A
  // write that meets no lookup goes to the port in the same cycle.
  assign buffer_issue = buffer_valid & ~port_write & ~lookup_req & ~init_active;
  assign write_through = write_req & ~lookup_req & ~init_active;
  assign read_ready = ~init_active & ~(buffer_valid & ~port_write);
  assign read_grant = read_req & read_ready & ~lookup_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_lookup <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_enable <= init_active | lookup_req | buffer_issue | write_through | read_grant;
      port_write <= init_active | buffer_issue | write_through;
      port_lookup <= lookup_req;
      port_read <= read_grant;
    end
  end

  // the update's write request comes late, so it makes the last choice of row
  always_comb begin
    if (lookup_req)
      early_row = lookup_row;
    else if (init_active)
      early_row = init_row;
    else if (buffer_issue)
      early_row = buffer_row;
    else
      early_row = read_row;
  end

  assign row_taken = lookup_req | init_active | buffer_issue;

  always_ff @(posedge clk) begin
    if (write_req && !row_taken)
      port_row <= write_row;
    else
      port_row <= early_row;
  end

  // write buffer
  // The entry stays valid while its write is at the port, because the port
  // takes its write data straight from the buffer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 1'b0;
    else if (write_req)
      buffer_valid <= 1'b1;
    else if (port_write)
      buffer_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_req)
      buffer_row <= write_row;
  end

  // during initialization the buffer code holds the reset record
  always_ff @(posedge clk) begin
    if (write_req | init_active)
      buffer_code <= write_code;
  end

  rpc_sram_128x64 u_lo (
    .clk   (clk),
    .ce    (port_enable),
    .we    (port_write),
    .addr  (port_row),
    .wdata (buffer_code[63:0]),
    .rdata (sram_data[63:0])
  );

  rpc_sram_128x64 u_hi (
    .clk   (clk),
    .ce    (port_enable),
    .we    (port_write),
    .addr  (port_row),
    .wdata (buffer_code[127:64]),
    .rdata (sram_data[127:64])
  );

  // read data, through the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_lookup <= 1'b0;
      served_read <= 1'b0;
    end else begin
      served_lookup <= port_lookup;
      served_read <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    served_row <= port_row;
  end

  assign buffer_hit = buffer_valid & (buffer_row == served_row);
  assign lookup_data = ({128{served_lookup & buffer_hit}} & buffer_code)
                     | ({128{served_lookup & ~buffer_hit}} & sram_data);
  assign read_data = ({128{served_read & buffer_hit}} & buffer_code)
                   | ({128{served_read & ~buffer_hit}} & sram_data);

endmodule
