// Output stream checker: framing, latency and samples of every expected block
module cde_scoreboard (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic        checking,
  input  logic        quiet,
  input  logic        out_valid,
  input  logic        out_start,
  input  logic [19:0] out_sample
);

  localparam int FRAME = 4096;
  localparam int LATENCY_LIMIT = 17500;
  localparam int EXPECTED_WORDS = 32768;
  localparam logic [20:0] UNLOADED = 21'h100000;

  typedef struct {
    longint start;
    int overlap;
    int first;
    logic [19:0] value;
  } block_t;

  logic [20:0] expected [0:EXPECTED_WORDS-1];
  block_t due[$];
  block_t current;
  bit active;
  int position;
  int mismatches;
  int errors;
  string first_error;
  bit latency_known;
  longint latency;
  int blocks_out;
  longint first_out_start;
  longint last_out_start;

  initial begin
    due.delete();
    current = '{start: 0, overlap: 0, first: -1, value: 0};
    active = 0;
    position = 0;
    mismatches = 0;
    errors = 0;
    first_error = "";
    latency_known = 0;
    latency = 0;
    blocks_out = 0;
    first_out_start = 0;
    last_out_start = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR output cycle %0d: %s", cycle, message);
  endfunction

  // Returns the number of words read, or -1 when the file is missing.
  task automatic load(input string path, output int words);
    int handle;

    for (int i = 0; i < EXPECTED_WORDS; i++)
      expected[i] = UNLOADED;
    words = -1;
    handle = $fopen(path, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh(path, expected);
      words = 0;
      while (words < EXPECTED_WORDS && expected[words] != UNLOADED)
        words++;
    end
  endtask

  // first is the block's first line in the expected file; with first < 0
  // every kept sample must equal value.
  function automatic void expect_block(longint start, int overlap, int first, logic [19:0] value);
    due.push_back('{start: start, overlap: overlap, first: first, value: value});
  endfunction

  function automatic int pending();
    return due.size() + (active ? 1 : 0);
  endfunction

  // oldest start of a block not yet fully out, or -1
  function automatic longint oldest_start();
    if (active)
      return current.start;
    if (due.size() > 0)
      return due[0].start;
    return -1;
  endfunction

  function automatic string show(logic [19:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[9:0]), $signed(sample[19:10]));
  endfunction

  always @(negedge core_clk) begin
    if (checking && quiet) begin
      if (out_valid || out_start)
        fail("out_valid or out_start high during the core reset");
      if (out_sample != 0)
        fail("out_sample not zero during the core reset");
      // A block may start in the last cycle of the reset; keep it.
      while (due.size() > 0 && due[0].start < cycle)
        void'(due.pop_front());
      active = 0;
    end else if (checking) begin
      if (!out_valid) begin
        if (out_start)
          fail("out_start without out_valid");
        if (out_sample != 0)
          fail($sformatf("out_sample %h while out_valid is low", out_sample));
        if (active) begin
          fail($sformatf("out_valid fell after %0d of %0d samples", position,
                         FRAME - current.overlap));
          active = 0;
        end
      end else begin
        if (out_start) begin
          if (active) begin
            fail($sformatf("out_start after %0d of %0d samples", position, FRAME - current.overlap));
            active = 0;
          end
          if (due.size() == 0) begin
            fail("out_start with no block due");
          end else begin
            current = due.pop_front();
            active = 1;
            position = 0;
            if (!latency_known) begin
              latency = cycle - current.start - current.overlap;
              latency_known = 1;
            end else if (cycle - current.start - current.overlap != latency) begin
              fail($sformatf("latency %0d differs from the first block's %0d",
                             cycle - current.start - current.overlap, latency));
            end
            if (cycle - current.start - current.overlap >= LATENCY_LIMIT)
              fail($sformatf("latency %0d is not under %0d", cycle - current.start - current.overlap,
                             LATENCY_LIMIT));
            if (blocks_out == 0)
              first_out_start = cycle;
            last_out_start = cycle;
            blocks_out++;
          end
        end else if (!active) begin
          fail("out_valid outside a block");
        end
        if (active) begin
          logic [19:0] wanted;

          if (current.first >= 0)
            wanted = expected[current.first + position][19:0];
          else
            wanted = current.value;
          if (out_sample != wanted) begin
            mismatches++;
            if (mismatches <= 5)
              fail($sformatf("sample %0d of the block started at cycle %0d is %s, expected %s",
                             position + current.overlap, current.start, show(out_sample),
                             show(wanted)));
          end
          position++;
          if (position == FRAME - current.overlap)
            active = 0;
        end
      end
      if (!active && due.size() > 0
          && cycle > due[0].start + due[0].overlap + LATENCY_LIMIT) begin
        fail($sformatf("the block started at cycle %0d never left", due[0].start));
        void'(due.pop_front());
      end
    end
  end

endmodule
