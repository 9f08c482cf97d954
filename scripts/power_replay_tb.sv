// Port replay of a bench run

`timescale 1ns / 1ps

module power_replay_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         tone_valid = 1'b0;
  logic [63:0]  tone_data = '0;
  logic         tone_ready;
  logic         bus_in_valid = 1'b0;
  logic [255:0] bus_in_data = '0;
  logic         bus_out_valid;
  logic [255:0] bus_out_data;
  logic         est_req_valid = 1'b0;
  logic [7:0]   est_req_addr = '0;
  logic         est_req_ready;
  logic         est_rsp_valid;
  logic [63:0]  est_rsp_data;
  logic         job_valid = 1'b0;
  logic [31:0]  job_data = '0;
  logic         job_ready;
  logic         result_valid;
  logic [63:0]  result_data;
  logic         result_ready = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [2:0]   pprot = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  belay_ssd dut (.*);

  // Outputs recorded in the bench run; a cleared known bit means the recording was unknown
  logic         tone_ready_recorded, job_ready_recorded, result_valid_recorded;
  logic [63:0]  result_data_recorded;
  logic [3:0]   known = '0;
  int           compared = 0;
  int           mismatches = 0;
  bit           reported = 1'b0;

  // Count clk edges, since outputs are judged only once the reset has acted at the second
  int clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  // job_ready first rises once the core has taken its first configuration copy, after the handshake's
  // acknowledge has been low for 63 cycles. Until the pclk side's reset has reached it, the acknowledge holds
  // its power-up value, which the RTL run takes as 0 and the netlist's cell models as 1 (a flop whose output
  // inverter gives the net), so the first copy can come one pclk period later in the netlist. job_ready is
  // therefore judged from the first cycle at which it is 1 in both runs, and the netlist's first rise must
  // come within two pclk periods (30 clk cycles at most) of the recording's.
  bit  job_ready_started = 1'b0;
  int  job_ready_rise_recorded = -1;
  int  job_ready_rise_netlist = -1;
  int  job_ready_rise_limit = 30;
  bit  job_ready_late = 1'b0;

  always @(negedge clk) begin
    if (clk_edges >= 3) begin
      if (known[1] && job_ready_recorded && job_ready_rise_recorded < 0)
        job_ready_rise_recorded = clk_edges;
      if (job_ready === 1'b1 && job_ready_rise_netlist < 0)
        job_ready_rise_netlist = clk_edges;
      if (job_ready_rise_recorded >= 0 && job_ready_rise_netlist >= 0 && !job_ready_started) begin
        job_ready_started = 1'b1;
        $display("replay: job_ready first rises at clk edge %0d in the recording and %0d in the netlist",
                 job_ready_rise_recorded, job_ready_rise_netlist);
      end
    end
  end

  // Compare the core outputs at each falling clk edge
  always @(negedge clk) begin
    if (clk_edges >= 3) begin
      if (known[0]) begin
        compared++;
        if (tone_ready !== tone_ready_recorded) mismatches++;
      end
      if (known[1] && job_ready_started) begin
        compared++;
        if (job_ready !== job_ready_recorded) mismatches++;
      end
      if ((job_ready_rise_recorded >= 0 && job_ready_rise_netlist < 0
           && clk_edges - job_ready_rise_recorded > job_ready_rise_limit)
          || (job_ready_rise_netlist >= 0 && job_ready_rise_recorded < 0
              && clk_edges - job_ready_rise_netlist > job_ready_rise_limit)) begin
        if (!job_ready_late) begin
          $display("replay: job_ready first rose more than %0d clk cycles apart in the recording and the netlist",
                   job_ready_rise_limit);
          job_ready_late = 1'b1;
          mismatches++;
        end
      end
      if (known[2]) begin
        compared++;
        if (result_valid !== result_valid_recorded) mismatches++;
        if (result_valid_recorded && known[3] && result_data !== result_data_recorded) mismatches++;
      end
      if (mismatches > 0 && !reported) begin
        $display("replay: first mismatch at %0.3f ns", $realtime);
        reported = 1'b1;
      end
    end
  end

  // Apply the recorded changes at their times
  initial begin
    string file_name;
    string name;
    string text;
    int file;
    longint time_ps;
    logic [255:0] value;
    bit unknown;
    int changes = 0;
    if (!$value$plusargs("stimulus=%s", file_name)) begin
      $display("replay: no +stimulus= file given");
      $display("REPLAY FAIL");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("replay: cannot open %s", file_name);
      $display("REPLAY FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %s %s\n", time_ps, name, text) == 3) begin
      if (time_ps / 1000.0 > $realtime)
        #(time_ps / 1000.0 - $realtime);
      unknown = 1'b0;
      foreach (text[i])
        if (text[i] inside {"x", "X", "z", "Z"})
          unknown = 1'b1;
      value = '0;
      if (!unknown)
        void'($sscanf(text, "%h", value));
      changes++;
      case (name)
        "clk":                  clk = value[0];
        "rst_n":                rst_n = value[0];
        "pclk":                 pclk = value[0];
        "presetn":              presetn = value[0];
        "tone_valid":           tone_valid = value[0];
        "tone_data":            tone_data = value[63:0];
        "bus_in_valid":         bus_in_valid = value[0];
        "bus_in_data":          bus_in_data = value;
        "est_req_valid":        est_req_valid = value[0];
        "est_req_addr":         est_req_addr = value[7:0];
        "job_valid":            job_valid = value[0];
        "job_data":             job_data = value[31:0];
        "result_ready":         result_ready = value[0];
        "paddr":                paddr = value[11:0];
        "psel":                 psel = value[0];
        "penable":              penable = value[0];
        "pwrite":               pwrite = value[0];
        "pwdata":               pwdata = value[31:0];
        "pstrb":                pstrb = value[3:0];
        "pprot":                pprot = value[2:0];
        "scan_en":              scan_en = value[0];
        "scan_in":              scan_in = value[15:0];
        "tone_ready":           begin tone_ready_recorded = value[0]; known[0] = !unknown; end
        "job_ready":            begin job_ready_recorded = value[0]; known[1] = !unknown; end
        "result_valid":         begin result_valid_recorded = value[0]; known[2] = !unknown; end
        "result_data":          begin result_data_recorded = value[63:0]; known[3] = !unknown; end
        default: begin
          $display("replay: unknown port %s", name);
          $display("REPLAY FAIL");
          $finish;
        end
      endcase
    end
    $fclose(file);

    // Report
    #1;
    if (!job_ready_started) begin
      $display("replay: job_ready never rose in both the recording and the netlist, so it was not compared");
      mismatches++;
    end
    $display("replay: %0d changes applied, %0d outputs compared, %0d mismatches", changes, compared, mismatches);
    $display("FIGURE replay_mismatches %0d", mismatches);
    if (changes > 0 && compared > 0 && mismatches == 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL");
    $finish;
  end

endmodule
