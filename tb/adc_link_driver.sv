`timescale 1ns/1ps

module adc_link_driver (
  input  logic        reference_clk,
  output logic        adc_clk,
  output logic        adc_frame,
  output logic [23:0] adc_data
);

  // SETTINGS
  real half_period_ns = 10.0;
  real phase_ns = 3.75;                 // first rising edge after a reference edge
  real jitter_ns = 0.0;                 // peak, uniform, per edge
  real offset_ppm = 0.0;                // frequency, positive is faster
  bit  running = 0;
  bit  stopped = 1;
  bit  stepped = 0;                     // adc_clk held low, link launched at every reference edge

  // CASE STREAM
  logic [95:0] rows [0:4095];
  int          row_count = 0;
  longint      starts [$];              // word numbers at which the rows begin again

  // WORD LOG
  longint next_word = 0;
  real    last_word_ns = 0.0;
  longint logged_word [0:4095];
  real    f1_ns [0:4095];

  function automatic logic [11:0] probe_value(longint word, int channel);
    longint mixed;
    case (channel)
      0: return 12'(1 + (word % 2047));
      5: return 12'(-(1 + ((word + 1000) % 2047)));
      default: begin
        mixed = (word * 64'd2654435761 + longint'(channel) * 40503) >> 9;
        return mixed[11:0];
      end
    endcase
  endfunction

  function automatic logic [95:0] word_content(longint word);
    logic [95:0] content;
    longint start;
    bit found;
    found = 0;
    start = 0;
    foreach (starts[i]) begin
      if (starts[i] <= word && (!found || starts[i] > start)) begin
        start = starts[i];
        found = 1;
      end
    end
    if (found && word - start < row_count) return rows[int'(word - start)];
    for (int channel = 0; channel < 8; channel++) begin
      content[12*channel +: 12] = probe_value(word, channel);
    end
    return content;
  endfunction

  function automatic real random_between(real low, real high);
    return low + (high - low) * real'($urandom % 10001) / 10000.0;
  endfunction

  function automatic real f1_time_ns(longint word);
    if (word < 0 || logged_word[word % 4096] != word) return -1.0;
    return f1_ns[word % 4096];
  endfunction

  task automatic load_rows(string path, int count);
    $readmemh(path, rows);
    row_count = count;
    starts.delete();
  endtask

  task automatic add_start(longint word);
    starts.push_back(word);
    while (starts.size() > 8) void'(starts.pop_front());
  endtask

  task automatic start(real phase, real jitter, real ppm);
    phase_ns = phase;
    jitter_ns = jitter;
    offset_ppm = ppm;
    running = 1;
    wait (!stopped);
  endtask

  task automatic stop();
    running = 0;
    wait (stopped);
  endtask

  task automatic start_stepped();
    stepped = 1;
    wait (!stopped);
  endtask

  task automatic stop_stepped();
    stepped = 0;
    wait (stopped);
  endtask

  // Launch of one edge of the word stream
  task automatic launch(longint edge_number, real low_ns, real high_ns, inout logic [95:0] content);
    logic [11:0] channel_word;
    int slice;
    if (edge_number % 4 == 3) begin
      logged_word[(next_word - 1) % 4096] = next_word - 1;
      f1_ns[(next_word - 1) % 4096] = $realtime;
    end
    if (edge_number % 4 == 0) begin
      content = word_content(next_word);
      last_word_ns = $realtime;
      next_word++;
    end
    slice = 3 - int'(edge_number % 4);

    #(random_between(low_ns, high_ns));
    adc_frame = (edge_number % 4) < 2;
    for (int channel = 0; channel < 8; channel++) begin
      channel_word = content[12*channel +: 12];
      adc_data[3*channel +: 3] = channel_word[3*slice +: 3];
    end
  endtask

  // EDGE GENERATOR
  initial begin
    real origin;
    real target;
    longint edge_number;
    logic [95:0] content;
    adc_clk = 1'b0;
    adc_frame = 1'b0;
    adc_data = '0;
    for (int i = 0; i < 4096; i++) logged_word[i] = -1;
    forever begin
      wait (running || stepped);
      @(posedge reference_clk);
      origin = $realtime + phase_ns;
      edge_number = 0;
      stopped = 0;
      content = '0;

      // Stepped link, r0 on a rising reference edge
      if (stepped) begin
        while (stepped) begin
          launch(edge_number, 1.0, 3.0, content);
          edge_number++;
          @(reference_clk);
        end
      end

      // Free-running adc_clk
      while (running || adc_clk) begin
        target = origin + real'(edge_number) * half_period_ns / (1.0 + offset_ppm * 1.0e-6);
        if (jitter_ns > 0.0) target = target + random_between(-jitter_ns, jitter_ns);
        if (target > $realtime) #(target - $realtime);
        adc_clk = ~adc_clk;
        launch(edge_number, 1.0, 4.5, content);
        edge_number++;
      end
      stopped = 1;
    end
  end

endmodule
