// Simulation model of the kit's 64x64 two-port register-file macro.
module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // FAULT OPTION
  // Bench only: +macro_fault=RUN1,RUN2,... names the instances that are faulty
  // in each BIST run, as '+'-separated parts of their path, or "all". The path
  // is taken without brackets and without the u_ and g_ prefixes of its names,
  // because a flattened netlist adds some. A faulty instance reads the top bit
  // of its last word as 0. A BIST run is counted at each ascending sweep of
  // zero writes over every word with no read between, which is how the March
  // test begins.
  reg [63:0] fault_runs;   // bit k: faulty in BIST run k
  integer    fault_run;
  integer    sweep_next;

  function automatic bit path_has(string path, string name);
    if (name == "all")
      return 1'b1;
    for (int i = 0; name.len() > 0 && i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string raw;
    string path;
    string list;
    string name;
    int    run;
    fault_runs = 64'd0;
    fault_run  = 0;
    sweep_next = 0;
    raw = $sformatf("%m");
    path = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] inside {"\\", " ", "[", "]"})
        continue;
      if ((path.len() == 0 || path[path.len() - 1] == ".") && raw[i] inside {"u", "g"}
          && i + 1 < raw.len() && raw[i + 1] == "_") begin
        i++;
        continue;
      end
      path = {path, raw.substr(i, i)};
    end
    if ($value$plusargs("macro_fault=%s", list)) begin
      list = {list, ","};
      run = 1;
      name = "";
      for (int i = 0; i < list.len() && run < 64; i++) begin
        if (list[i] == "+" || list[i] == ",") begin
          if (path_has(path, name))
            fault_runs[run] = 1'b1;
          name = "";
          if (list[i] == ",")
            run++;
        end else begin
          name = {name, list.substr(i, i)};
        end
      end
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ
  // Unknown in every cycle that does not follow a read, and when the read
  // meets a write of the same address. Both clocks are tied together in
  // this project, so the write port is looked at from the read clock.
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= memory[raddr_in];
      if (fault_run < 64 && fault_runs[fault_run] && raddr_in == 6'd63)
        rdata_out[63] <= 1'b0;
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // BIST RUNS
  always @(posedge wclk) begin
    if (fault_runs != 64'd0) begin
      if (ren_in) begin
        sweep_next <= 0;
      end else if (wen_in && wdata_in == 64'd0 && waddr_in == sweep_next[5:0]) begin
        sweep_next <= waddr_in == 6'd63 ? 0 : sweep_next + 1;
        if (waddr_in == 6'd63)
          fault_run <= fault_run + 1;
      end else if (wen_in) begin
        sweep_next <= wdata_in == 64'd0 && waddr_in == 6'd0 ? 1 : 0;
      end
    end
  end

endmodule
