// Simulation model of the kit's 256x256 single-port SRAM macro.
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:255];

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
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // READ
  // The output is unknown in every cycle that does not follow a read, so a
  // design that relies on a held output fails in simulation.
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (fault_run < 64 && fault_runs[fault_run] && addr_in == 8'd255)
        rd_out[255] <= 1'b0;
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

  // BIST RUNS
  always @(posedge clk) begin
    if (fault_runs != 64'd0 && ce_in) begin
      if (we_in && wd_in == 256'd0 && addr_in == sweep_next[7:0]) begin
        sweep_next <= addr_in == 8'd255 ? 0 : sweep_next + 1;
        if (addr_in == 8'd255)
          fault_run <= fault_run + 1;
      end else begin
        sweep_next <= we_in && wd_in == 256'd0 && addr_in == 8'd0 ? 1 : 0;
      end
    end
  end

endmodule
