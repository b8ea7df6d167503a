// ----------------------------------------------------------------------------
// adc_driver.sv    ADC sample source from case files
// ----------------------------------------------------------------------------

module adc_driver (
  input  logic       clk_adc,
  input  longint     core_cycle,
  output logic [7:0] adc_i,
  output logic [7:0] adc_q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [15:0] samples[$];
  longint      sample_cycle[];
  real         sample_time[];
  bit          streaming;
  bit          random_samples;
  bit          presented;
  int          next_sample;
  int          current;
  int          driven;
  int          trailing;

  initial begin
    adc_i       = 8'h00;
    adc_q       = 8'h00;
    streaming      = 1'b0;
    random_samples = 1'b0;
    presented      = 1'b0;
    next_sample = 0;
    current     = -1;
    driven      = 0;
    trailing    = 0;
  end

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic int load(input string path);
    int          file;
    string       line;
    logic [15:0] word;

    samples.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) != 1) continue;
      samples.push_back(word);
    end
    $fclose(file);
    sample_cycle = new[samples.size()];
    sample_time  = new[samples.size()];
    foreach (sample_cycle[index]) begin
      sample_cycle[index] = -1;
      sample_time[index]  = -1.0;
    end
    return samples.size();
  endfunction

  function automatic int sample_total();
    return samples.size();
  endfunction

  // ==========================================================================
  // Stream control
  // ==========================================================================

  // Sample first is presented at a falling edge and taken by the block at
  // the given rising edge from now.
  task automatic start(input int first, input int capture_edge);
    repeat (capture_edge - 1) @(posedge clk_adc);
    next_sample = first;
    driven      = first;
    trailing    = 0;
    streaming   = 1'b1;
  endtask

  task automatic stop();
    @(posedge clk_adc);
    streaming = 1'b0;
  endtask

  // Zero samples after the file count on from its last index
  task automatic wait_sample(input int index);
    while (driven + trailing <= index) begin
      @(posedge clk_adc);
    end
  endtask

  function automatic longint cycle_of(input int index);
    if (index < 0 || index >= sample_cycle.size()) begin
      return -1;
    end
    return sample_cycle[index];
  endfunction

  function automatic real time_of(input int index);
    if (index < 0 || index >= sample_time.size()) begin
      return -1.0;
    end
    return sample_time[index];
  endfunction

  // ==========================================================================
  // Drive
  // ==========================================================================

  // Data changes at the falling edge, at least 10 ns clear of the capture edge.
  always @(negedge clk_adc) begin
    presented = streaming && next_sample < samples.size();
    if (presented) begin
      current     = next_sample;
      adc_i      <= samples[next_sample][7:0];
      adc_q      <= samples[next_sample][15:8];
      next_sample = next_sample + 1;
    end else if (random_samples) begin
      adc_i <= 8'($urandom());
      adc_q <= 8'($urandom());
    end else begin
      adc_i <= 8'h00;
      adc_q <= 8'h00;
    end
  end

  // Stamp each sample with the core cycle and time of its capture edge
  always @(posedge clk_adc) begin
    if (presented) begin
      sample_cycle[current] = core_cycle;
      sample_time[current]  = $realtime;
      driven                = current + 1;
      presented             = 1'b0;
    end else if (streaming && next_sample >= samples.size() && !random_samples) begin
      trailing = trailing + 1;
    end
  end

endmodule
