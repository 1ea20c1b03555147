// ----------------------------------------------------------------------------
// register_recorder.sv : register-side trace of the top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module register_recorder;

  string  path;
  int     file;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) begin
      $fatal(1, "register_recorder: no +trace_file given");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "register_recorder: cannot open %s", path);
    end
    $fwrite(file, "# cycle irq hreadyout hrdata\n");
  end

  // fabric clock edges since time zero
  always @(posedge vdec_tb.fabric_clk) begin
    cycle <= cycle + 1;
  end

  // Every cycle is written, sampled mid-cycle as the pixel port is, after the
  // fabric output registers have settled in the zero-delay cell models.
  always @(negedge vdec_tb.fabric_clk) begin
    $fwrite(file, "%0d %b %b %h\n", cycle, vdec_tb.irq, vdec_tb.ahb_hreadyout, vdec_tb.ahb_hrdata);
  end

  final begin
    $fclose(file);
  end

endmodule
