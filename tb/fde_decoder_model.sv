`timescale 1ns/1ps
// LLR decoder credit model
module fde_decoder_model (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        llr_valid,
  input  logic        llr_sof,
  input  logic [79:0] llr_data,
  output logic        llr_credit
);

  localparam int MAX_WORDS = 1 << 17;

  // expected words {sof, data}
  logic [80:0] expected [MAX_WORDS];
  int expected_count = 0;

  // settings from the test
  int  initial_credits = 0;
  int  wait_cycles = 8;
  int  return_delay = 3;
  bit  stall = 0;
  bit  checking = 0;
  bit  forbid = 0;
  bit  recording = 0;
  logic [80:0] recorded [$];

  // counters read by the test
  int  received = 0;
  int  errors = 0;
  int  shown = 0;
  int  words_in_reset = 0;
  int  words_taken = 0;
  int  frames_seen = 0;
  int  outstanding = 0;
  int  first_credit_cycle = -1;
  int  cycle = 0;
  int  since_release = 0;
  int  initial_left = 0;
  bit  in_reset = 1;
  int  due [$];

  initial llr_credit = 1'b0;

  task automatic load(input string path, input int count);
    foreach (expected[i]) expected[i] = '0;
    $readmemh(path, expected);
    expected_count = count;
    received = 0;
  endtask

  // words ahead of the first word of frame n
  function automatic int words_before_frame(input int n);
    int frames;
    frames = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][80]) begin
        if (frames == n)
          return i;
        frames++;
      end
    end
    return expected_count;
  endfunction

  task automatic note_error(input string text);
    errors++;
    if (shown < 12) $display("ERROR llr: %s", text);
    shown++;
  endtask

  // compare one word with the case
  task automatic take_word();
    logic [80:0] seen;
    seen = {llr_sof, llr_data};
    words_taken++;
    if (outstanding <= 0)
      note_error($sformatf("cycle %0d: word without a credit (outstanding %0d)", cycle, outstanding));
    else
      outstanding--;
    due.push_back(cycle + return_delay);
    if (forbid)
      note_error($sformatf("cycle %0d: word sof %0b data %h where no word may leave", cycle, llr_sof, llr_data));
    if (recording)
      recorded.push_back(seen);
    if (!checking)
      return;
    if (received >= expected_count) begin
      note_error($sformatf("cycle %0d: word %0d beyond the %0d expected, seen sof %0b data %h",
                           cycle, received, expected_count, llr_sof, llr_data));
    end else if (seen !== expected[received]) begin
      note_error($sformatf("cycle %0d: word %0d expected sof %0b data %h, seen sof %0b data %h",
                           cycle, received, expected[received][80], expected[received][79:0],
                           llr_sof, llr_data));
    end
    if (llr_sof === 1'b1) begin
      frames_seen++;
      $display("[%0d] llr: frame %0d first word, word %0d of %0d, %0d mismatches so far",
               cycle, frames_seen - 1, received, expected_count, errors);
    end
    received++;
  endtask

  // watch words and return credits
  // count cycles and take the bench's reset on the rising edge, so that every reader at the falling edge agrees
  logic reset_released = '0;

  always @(posedge clk_core) begin
    cycle++;
    reset_released <= rst_core_n;
  end

  always @(negedge clk_core) begin
    bit credit;
    credit = 1'b0;
    if (reset_released !== 1'b1) begin
      if (llr_valid === 1'b1)
        words_in_reset++;
      in_reset = 1;
      outstanding = 0;
      initial_left = 0;
      since_release = 0;
      due.delete();
    end else begin
      if (in_reset) begin
        in_reset = 0;
        initial_left = initial_credits;
        first_credit_cycle = -1;
      end
      since_release++;
      if (llr_valid === 1'b1)
        take_word();
      else if (llr_valid !== 1'b0)
        note_error($sformatf("cycle %0d: llr_valid unknown", cycle));
      if (since_release >= wait_cycles && initial_left > 0) begin
        credit = 1'b1;
        initial_left--;
      end else if (since_release >= wait_cycles && !stall && due.size() > 0) begin
        if (due[0] <= cycle) begin
          credit = 1'b1;
          void'(due.pop_front());
        end
      end
      if (credit) begin
        outstanding++;
        if (first_credit_cycle < 0)
          first_credit_cycle = cycle;
      end
    end
    llr_credit <= credit;
  end

endmodule
