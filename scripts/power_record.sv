`timescale 1ns/1ps

module power_record (
  input wire        clk_smp,
  input wire        clk_fab,
  input wire        rst_smp_n,
  input wire        rst_fab_n,
  input wire        seq_start,
  input wire        seq_band_step,
  input wire        seq_mains_zc,
  input wire        ahb_hsel,
  input wire [15:0] ahb_haddr,
  input wire [1:0]  ahb_htrans,
  input wire        ahb_hwrite,
  input wire [2:0]  ahb_hsize,
  input wire [31:0] ahb_hwdata,
  input wire        ahb_hready,
  input wire        scan_en,
  input wire        scan_mode,
  input wire [7:0]  scan_in,
  input wire [15:0] dac_data0,
  input wire [15:0] dac_data1,
  input wire        dac_valid,
  input wire [31:0] ahb_hrdata,
  input wire        ahb_hreadyout,
  input wire        ahb_hresp,
  input wire        irq,
  input wire [7:0]  scan_out
);

  // PORT VECTORS
  // The replay harness unpacks both vectors in this order.
  wire [72:0] inputs = {clk_smp, clk_fab, rst_smp_n, rst_fab_n, seq_start, seq_band_step, seq_mains_zc, ahb_hsel,
                        ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, scan_en, scan_mode,
                        scan_in};
  wire [75:0] outputs = {dac_data0, dac_data1, dac_valid, ahb_hrdata, ahb_hreadyout, ahb_hresp, irq, scan_out};

  // RECORD
  // One line for every change of a port, in picoseconds. Several lines can share a time.
  string  file;
  integer handle = 0;

  initial
    if ($value$plusargs("record_file=%s", file)) begin
      handle = $fopen(file, "w");
      if (handle == 0)
        $display("power_record: cannot open %s", file);
      #0;
      if (handle != 0)
        $fwrite(handle, "%0d %h %h\n", longint'($realtime * 1000.0), inputs, outputs);
    end

  always @(inputs or outputs)
    if (handle != 0)
      $fwrite(handle, "%0d %h %h\n", longint'($realtime * 1000.0), inputs, outputs);

  final
    if (handle != 0)
      $fclose(handle);

endmodule

bind nsg power_record power_record (.*);
