// Backing bank of four 128x64 macros behind address, write-data and read-data registers
module rfc_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access,
  input  logic         write,
  input  logic [3:0]   macro_enable,
  input  logic [6:0]   row,
  input  logic [255:0] write_data,
  input  logic         load_read,
  output logic [255:0] sram_data,
  output logic [255:0] read_data
);

  logic [3:0]   enable_q;
  logic         write_q;
  logic [6:0]   row_q;
  logic [255:0] write_data_q;
  logic [255:0] read_data_q;

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_q <= 4'd0;
    else if (access)
      enable_q <= macro_enable;
    else
      enable_q <= 4'd0;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      write_q <= write;
      row_q <= row;
    end
  end

  always_ff @(posedge clk) begin
    if (access && write)
      write_data_q <= write_data;
  end

  // macros, macro m holding lanes 2m and 2m+1
  rfc_sram_128x64 u_sram0 (
    .clk        (clk),
    .enable     (enable_q[0]),
    .write      (write_q),
    .address    (row_q),
    .write_data (write_data_q[63:0]),
    .read_data  (sram_data[63:0])
  );

  rfc_sram_128x64 u_sram1 (
    .clk        (clk),
    .enable     (enable_q[1]),
    .write      (write_q),
    .address    (row_q),
    .write_data (write_data_q[127:64]),
    .read_data  (sram_data[127:64])
  );

  rfc_sram_128x64 u_sram2 (
    .clk        (clk),
    .enable     (enable_q[2]),
    .write      (write_q),
    .address    (row_q),
    .write_data (write_data_q[191:128]),
    .read_data  (sram_data[191:128])
  );

  rfc_sram_128x64 u_sram3 (
    .clk        (clk),
    .enable     (enable_q[3]),
    .write      (write_q),
    .address    (row_q),
    .write_data (write_data_q[255:192]),
    .read_data  (sram_data[255:192])
  );

  // read-data register
  always_ff @(posedge clk) begin
    if (load_read)
      read_data_q <= sram_data;
  end

  assign read_data = read_data_q;

endmodule
