`timescale 1ns/1ps

module castine_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_H_STEP = 8'h02;
  localparam logic [7:0] REG_H_OFFSET = 8'h03;
  localparam logic [7:0] REG_V_STEP = 8'h04;
  localparam logic [7:0] REG_V_OFFSET0 = 8'h05;
  localparam logic [7:0] REG_V_OFFSET1 = 8'h06;
  localparam logic [7:0] REG_OUT_H = 8'h07;
  localparam logic [7:0] REG_OUT_V = 8'h08;
  localparam logic [7:0] REG_REF_LEVEL = 8'h09;
  localparam logic [7:0] REG_PLL_GAIN = 8'h0A;
  localparam logic [7:0] REG_DAC_CENTER = 8'h0B;
  localparam logic [7:0] REG_LOCK_WINDOW = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_STATUS_CLEAR = 8'h11;
  localparam logic [7:0] REG_FIFO_OVERFLOW = 8'h12;
  localparam logic [7:0] REG_INPUT_DROPPED = 8'h13;
  localparam logic [7:0] REG_LINE_OVERRUN = 8'h14;
  localparam logic [7:0] REG_ELASTIC_OVERRUN = 8'h15;
  localparam logic [7:0] REG_ELASTIC_UNDERRUN = 8'h16;
  localparam logic [7:0] REG_DROP_REQUESTS = 8'h17;
  localparam logic [7:0] REG_REPEAT_REQUESTS = 8'h18;
  localparam logic [7:0] REG_PHASE_ERROR = 8'h19;
  localparam logic [7:0] REG_DAC_WORD = 8'h1A;
  localparam logic [7:0] REG_COEF_ADDR = 8'h20;
  localparam logic [7:0] REG_COEF_DATA0 = 8'h21;
  localparam logic [7:0] REG_COEF_DATA1 = 8'h22;
  localparam logic [7:0] REG_COEF_WRITE = 8'h23;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h28;
  localparam logic [7:0] REG_BIST_RESULT = 8'h29;

  localparam int STATUS_INPUT_LOST = 0;
  localparam int STATUS_REF_LOCKED = 1;
  localparam int STATUS_H_STEP_ERROR = 2;
  localparam int STATUS_V_STEP_ERROR = 3;
  localparam int STATUS_COEF_INVALID = 4;
  localparam int STATUS_BIST_BUSY = 5;
  localparam int STATUS_BIST_DONE = 6;
  localparam int STATUS_BIST_FAIL = 7;
  localparam int STATUS_COEF_BUSY = 8;
  localparam int STATUS_FIELD = 9;
  localparam int STATUS_PICTURE_RUNNING = 10;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] RESPONSE_NONE = 2'b00;
  localparam logic [1:0] RESPONSE_DONE = 2'b01;
  localparam logic [1:0] RESPONSE_REFUSED = 2'b10;

  localparam int MAX_INPUT_WORDS = 1100000;
  localparam int MAX_EXPECT_WORDS = 288 * 1440;
  localparam int MAX_SETUP_WRITES = 4096;

  // CHIP PORTS
  logic        core_clk = 0;
  logic        vin_clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n = 0;
  logic        vin_rst_n = 0;
  logic        ring_rst_n = 0;
  logic        vin_valid = 0;
  logic [19:0] vin_data = 0;
  logic [9:0]  adc_data;
  logic        ring_frame = 0;
  logic        ring_din = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  wire         vout_clk;
  wire  [9:0]  vout_data;
  wire         dac_sclk;
  wire         dac_mosi;
  wire         dac_cs_n;
  wire         adc_clk;
  wire         fs_drop;
  wire         fs_repeat;
  wire         ring_dout;

  castine_chip dut (
    .vin_clk    (vin_clk),
    .vin_valid  (vin_valid),
    .vin_data   (vin_data),
    .adc_data   (adc_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .vin_rst_n  (vin_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .vout_clk   (vout_clk),
    .vout_data  (vout_data),
    .dac_sclk   (dac_sclk),
    .dac_mosi   (dac_mosi),
    .dac_cs_n   (dac_cs_n),
    .adc_clk    (adc_clk),
    .fs_drop    (fs_drop),
    .fs_repeat  (fs_repeat),
    .ring_dout  (ring_dout)
  );

  // BOARD MODELS
  logic standard = 0;
  logic monitor_enable = 0;
  logic allow_jump = 0;
  int   resync_count = 0;
  logic reference_enable = 0;
  int   reference_start_line = 460;
  int   reference_delay_ns = 0;
  logic spi_enable = 0;

  tb_vout_monitor u_vout (
    .vout_clk     (vout_clk),
    .vout_data    (vout_data),
    .standard     (standard),
    .enable       (monitor_enable),
    .allow_jump   (allow_jump),
    .resync_count (resync_count)
  );

  tb_spi_dac u_dac (
    .dac_sclk (dac_sclk),
    .dac_mosi (dac_mosi),
    .dac_cs_n (dac_cs_n),
    .enable   (spi_enable)
  );

  tb_reference u_reference (
    .adc_clk    (adc_clk),
    .enable     (reference_enable),
    .start_line (reference_start_line),
    .delay_ns   (reference_delay_ns),
    .adc_data   (adc_data)
  );

  // RUN STATE
  string   test_name = "workload";
  real     period_ns = 7.407;
  int      error_count = 0;
  longint  core_cycles = 0;
  longint  vin_cycles = 0;
  realtime watchdog_ns = 20.0e6;

  int printed_failures = 0;
  logic [31:0] shadow [0:255] = '{default: 32'h0};   // last value written to each register through the ring

  task automatic fail(input string message);
    error_count++;
    printed_failures++;
    if (printed_failures <= 40)
      $display("BENCH FAIL %0d ns %s", $time, message);
  endtask

  task automatic note(input string message);
    $display("%0d ns %s", $time, message);
  endtask

  // CLOCKS
  // The bench uses constant delays only: a single delay that the simulator cannot prove non-zero
  // makes it evaluate the whole design in its active region, at a third of the speed. Other
  // periods, and the VCXO, are made by choosing between a short and a long half period so that
  // their average comes out right.
  // Every clock edge of its own costs the simulator a time step, about as much as a core_clk edge.
  // So vin_clk and ring_clk toggle on every second core_clk edge, which gives 67.5 MHz at no extra
  // cost, and the waits poll a tick on every 16th core_clk edge. The exceptions keep a nominal
  // period: the ring clock in reset_ring, and the input clock in workload and sd (the power
  // workloads) and in coef_live, whose paced HD lines would leave only two idle input cycles
  // between them at 67.5 MHz. +vin_nominal gives any run the nominal input clock, and
  // +ring_nominal both nominal clocks from the start. +ring_window_nominal keeps the fast ring
  // clock for the setup and moves it to 100 ns before the picture window of workload, sd and idle.
  real  core_period_ns = 7.407;
  real  vcxo_gain = 0.0;             // relative period change at a full-scale DAC word above mid-scale
  logic vcxo_rising = 0;             // the VCXO frequency rises with the word (for dac_invert)
  real  vin_period_ns = 13.468;
  logic vin_running = 1;
  int   vin_edges_per_half = 0;      // core_clk edges per vin_clk half period, 0 for its own timing
  logic ring_own_timing = 0;         // ring_clk at 100 ns with edges of its own
  logic poll_tick = 0;
  logic core_clk_held = 0;           // core_clk stays low, and the clocks made from its edges go on
  logic tester_clocks = 0;           // core_clk, vin_clk and ring_clk together at 25 MHz, as in shift

  function automatic real core_half_ns();
    real gain;
    gain = vcxo_rising ? -vcxo_gain : vcxo_gain;
    return core_period_ns * (1.0 + gain * (real'(u_dac.word) - 32768.0) / 32768.0) / 2.0;
  endfunction

  // Half periods near the nominal 3.7035 ns come from 3.6 and 3.8 ns, others from 3.5 and 7 ns.
  task automatic dithered_half(input real half, inout real balance);
    if (half >= 3.6 && half <= 3.8) begin
      balance = balance + half - 3.6;
      if (balance >= 0.1) begin
        balance = balance - 0.2;
        #3.8;
      end else begin
        #3.6;
      end
    end else begin
      balance = balance + half - 3.5;
      if (balance >= 1.75) begin
        balance = balance - 3.5;
        #7.0;
      end else begin
        #3.5;
      end
    end
  endtask

  initial begin : core_clock
    real balance;
    int  edges;
    balance = 0.0;
    edges = 0;
    forever begin
      if (tester_clocks) begin
        #20.0;
        core_clk = !core_clk;
        vin_clk = core_clk;
        ring_clk = core_clk;
        continue;
      end
      if (vcxo_gain == 0.0 && core_period_ns == 7.407)
        #3.7035;
      else
        dithered_half(core_half_ns(), balance);
      if (!core_clk_held || core_clk) begin
        core_clk = !core_clk;
        if (core_clk)
          core_cycles++;
      end

      edges++;
      if (vin_edges_per_half != 0 && vin_running && edges % vin_edges_per_half == 0) begin
        vin_clk = !vin_clk;
        if (vin_clk)
          vin_cycles++;
      end
      if (!ring_own_timing && edges % 2 == 0)
        ring_clk = !ring_clk;
      if (edges % 16 == 0)
        poll_tick = !poll_tick;
    end
  end

  // The clock choices are made at time 0, before these blocks look at them.
  initial begin : vin_clock
    real balance;
    balance = 0.0;
    #1.234;
    if (vin_edges_per_half == 0) begin
      forever begin
        if (!vin_clk && !vin_running)
          wait (vin_running);
        if (vin_period_ns == 13.468)
          #6.734;
        else if (vin_period_ns == 7.407)
          #3.7035;
        else
          dithered_half(vin_period_ns / 2.0, balance);
        vin_clk = !vin_clk;
        if (vin_clk)
          vin_cycles++;
      end
    end
  end

  initial begin : ring_clock
    #0.5;
    wait (ring_own_timing);
    forever begin
      #50;
      ring_clk = !ring_clk;
    end
  end

  // +ring_window_nominal moves ring_clk to its nominal 100 ns once the setup is written, so
  // that the picture window of a power run sees it. The switch is made just after a falling
  // edge between frames, and the low phase then lasts at least 50 ns.
  task automatic ring_to_nominal();
    if (!$test$plusargs("ring_window_nominal") || ring_own_timing)
      return;
    @(negedge ring_clk);
    ring_own_timing = 1;
    note("ring_clk moved to 100 ns");
  endtask

  function automatic real ring_period_ns();
    return ring_own_timing ? 100.0 : 2.0 * core_period_ns;
  endfunction

  // UNKNOWN VALUES ON OUTPUTS
  logic x_check = 0;


  always @(posedge ring_clk) begin
    if (x_check && $isunknown({vout_clk, adc_clk, dac_sclk, dac_mosi, dac_cs_n, fs_drop, fs_repeat, vout_data, ring_dout}))
      fail("unknown value on an output");
  end

  // DAC WORDS
  // A word starts at one of the first two spi_clk edges after the line's 0H. At the pins the 0H
  // comes 28.5 words after the vout_clk rise that samples the XYZ word of the EAV, and an
  // spi_clk period is two words.
  always @(negedge dac_cs_n) begin
    realtime age;
    realtime earliest;
    realtime latest;
    age = $realtime - u_vout.eav_time;
    earliest = 28.5 * 1000.0 / 27.0;
    latest = 32.5 * 1000.0 / 27.0;
    if (spi_enable && u_vout.anchored && !allow_jump && core_rst_n && (age <= earliest || age > latest))
      fail($sformatf("dac_cs_n fell %0.1f ns after the EAV, expected after %0.1f and up to %0.1f", age, earliest, latest));
  end

  // With pll_enable = 0 the loop's word is DAC_CENTER, and the DAC receives its complement when
  // dac_invert is set. A word under way when either register is written may still carry the
  // value before the write.
  int          dac_word_errors = 0;
  logic [15:0] dac_expected = 16'h8000;
  logic [15:0] dac_expected_before = 16'h8000;
  realtime     dac_expected_since = 0;

  always @(u_dac.word_count) begin
    if (!shadow[REG_CONTROL][3] && u_dac.word != dac_expected &&
        !(u_dac.word == dac_expected_before && $realtime - dac_expected_since < 70000.0)) begin
      dac_word_errors++;
      if (dac_word_errors <= 3)
        fail($sformatf("DAC word %04h with pll_enable = 0, expected %04h (DAC_CENTER %04h, dac_invert %0d)",
                       u_dac.word, dac_expected, shadow[REG_DAC_CENTER][15:0], shadow[REG_CONTROL][8]));
      error_count += (dac_word_errors > 3);
    end
  end

  // RING HOST
  logic [1:0]  pending_op = OP_NONE;
  logic [7:0]  pending_address = 0;
  logic [31:0] pending_data = 0;
  logic        pending_valid = 0;
  logic        pending_echo = 1;     // a write response must echo the data
  logic        ring_allow_refusal = 0;
  logic [1:0]  last_status = 0;
  logic [31:0] last_read_data = 0;
  logic [47:0] last_response = 0;
  int          ring_frames = 0;

  task automatic ring_shift(input logic [47:0] command, output logic [47:0] response);
    @(negedge ring_clk);
    ring_frame = 1;
    for (int i = 0; i < 48; i++) begin
      ring_din = command[47 - i];
      @(negedge ring_clk);
      response[47 - i] = ring_dout;
      if (x_check && $isunknown(ring_dout))
        fail("unknown value on ring_dout");
    end
    ring_frame = 0;
    ring_din = 0;
    repeat (15) @(negedge ring_clk);
    ring_frames++;
  endtask

  // Each frame returns the outcome of the command before it.
  task automatic check_response(input logic [47:0] response);
    logic [1:0] status;
    status = response[47:46];
    last_response = response;
    last_status = status;
    if (!pending_valid)
      return;
    if (pending_op == OP_NONE) begin
      if (status != RESPONSE_NONE)
        fail($sformatf("ring response %012h to an empty frame", response));
      return;
    end
    if (ring_allow_refusal && status != RESPONSE_DONE)
      return;
    if (status != RESPONSE_DONE) begin
      fail($sformatf("ring %s of %02h answered with status %0d", pending_op == OP_READ ? "read" : "write", pending_address, status));
      return;
    end
    if (response[45:40] != 0 || response[39:32] != pending_address)
      fail($sformatf("ring response %012h names the wrong address (expected %02h)", response, pending_address));
    if (pending_op == OP_WRITE && pending_echo && response[31:0] != pending_data)
      fail($sformatf("ring write of %02h echoed %08h, written %08h", pending_address, response[31:0], pending_data));
    if (pending_op == OP_READ)
      last_read_data = response[31:0];
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
    logic [47:0] response;
    ring_shift({op, 6'd0, address, data}, response);
    check_response(response);
    pending_op = op;
    pending_address = address;
    pending_data = data;
    pending_valid = 1;
    pending_echo = 1;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_access(OP_WRITE, address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(OP_READ, address, 0);
    ring_access(OP_NONE, 0, 0);
    data = last_read_data;
  endtask

  task automatic ring_flush();
    ring_access(OP_NONE, 0, 0);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // CASE VECTORS
  string       case_name = "";
  logic [31:0] params [0:15];
  logic [31:0] setup_words [0:2 * MAX_SETUP_WRITES - 1];
  logic [20:0] input_words [0:MAX_INPUT_WORDS - 1];
  logic [9:0]  expect_words [0:MAX_EXPECT_WORDS - 1];
  int          setup_count = 0;
  int          input_count = 0;
  int          expect_lines = 0;
  int          case_field = 0;
  int          case_pace = 0;
  int          case_pixels = 0;     // active pixels presented by one input field
  int          case_input_lines = 0;
  logic [8:0]  out_lines = 243;
  logic [8:0]  out_top = 0;
  int          power_first = 0;     // compared lines that bound the power window
  int          power_last = 0;

  task automatic load_case(input string name);
    string directory;
    int    run;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (params[i])
      params[i] = 32'hFFFF_FFFF;
    foreach (setup_words[i])
      setup_words[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "params.hex"}, params);
    $readmemh({directory, "setup.hex"}, setup_words);
    $readmemh({directory, "input.hex"}, input_words);
    $readmemh({directory, "expect.hex"}, expect_words);
    if (params[6] == 32'hFFFF_FFFF || setup_words[0] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s is missing or incomplete in tests/cases", name));
      finish_run();
    end

    setup_count = 0;
    while (setup_count < MAX_SETUP_WRITES && setup_words[2 * setup_count] <= 32'hFF)
      setup_count++;
    input_count = int'(params[5]);
    expect_lines = int'(params[1]);
    case_pace = int'(params[0]);
    case_field = int'(params[3]);
    standard = params[2][0];
    power_first = 0;
    power_last = expect_lines - 1;
    if (params[7] != 32'hFFFF_FFFF && params[8] != 32'hFFFF_FFFF) begin
      power_first = int'(params[7]);
      power_last = int'(params[8]);
    end
    if (params[4] != 32'hFFFF_FFFF && params[4] != 0 && vin_edges_per_half == 0)
      vin_period_ns = real'(params[4]) / 1000.0;
    if (vin_edges_per_half != 0 && case_pace != 0) begin
      logic [31:0] step;
      step = 32'h0001_0000;
      for (int i = 0; i < setup_count; i++) begin
        if (setup_words[2 * i] == REG_V_STEP)
          step = setup_words[2 * i + 1];
      end
      case_pace = input_pacing(step);
    end
    if (input_count > MAX_INPUT_WORDS || expect_lines * 1440 > MAX_EXPECT_WORDS)
      fail($sformatf("case %s does not fit the bench", name));

    // Active pixels follow an SAV with V = 0 and end at the next EAV.
    case_pixels = 0;
    case_input_lines = 0;
    run = 0;
    for (int i = 3; i < input_count; i++) begin
      if (input_words[i - 3][19:10] == 10'h3FF && input_words[i - 2][19:10] == 10'h000 && input_words[i - 1][19:10] == 10'h000) begin
        run = 0;
        if (!input_words[i][16] && !input_words[i][17]) begin
          run = 1;
          case_input_lines++;
        end
        case_pixels -= 3;
      end else if (run) begin
        case_pixels++;
      end
    end
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[2 * i] == REG_OUT_V) begin
        out_lines = setup_words[2 * i + 1][8:0];
        out_top = setup_words[2 * i + 1][24:16];
      end
    end
    note($sformatf("case %s: %0d setup writes, %0d input words, %0d pixels, %0d lines of field %0d expected, vin_clk %0.3f ns, P %0d",
                   name, setup_count, input_count, case_pixels, expect_lines, case_field, vin_period_ns, case_pace));
  endtask

  // The pacing period P of the interface for the input clock in use. At 67.5 MHz a line of 1716
  // words lasts exactly 4290 input clock cycles.
  function automatic int input_pacing(input logic [31:0] step);
    if (vin_edges_per_half != 0)
      return int'(longint'(standard ? 1728 : 1716) * 5 * 65536 / (longint'(vin_edges_per_half) * longint'(step[23:0])));
    return int'($floor(line_ns() / vin_period_ns * 65536.0 / real'(step[23:0])));
  endfunction

  task automatic shadow_write(input logic [7:0] address, input logic [31:0] data);
    logic [15:0] word;
    shadow[address] = data;
    word = shadow[REG_CONTROL][8] ? ~shadow[REG_DAC_CENTER][15:0] : shadow[REG_DAC_CENTER][15:0];
    if (word != dac_expected) begin
      dac_expected_before = dac_expected;
      dac_expected = word;
      dac_expected_since = $realtime;
    end
  endtask

  task automatic shadow_reset();
    foreach (shadow[i])
      shadow_write(8'(i), reset_value(8'(i)));
  endtask

  task automatic apply_setup(input int first, input int last);
    for (int i = first; i < last; i++) begin
      ring_write(setup_words[2 * i][7:0], setup_words[2 * i + 1]);
      shadow_write(setup_words[2 * i][7:0], setup_words[2 * i + 1]);
    end
    ring_flush();
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    ring_write(address, data);
    shadow_write(address, data);
  endtask

  // At V_STEP 1.0 with whole-row offsets, output field f shows rows from V_OFFSET_f on, so the
  // other field shows the same picture when the field sent for it starts that many rows later.
  // Returns the rows to skip, or -1.
  function automatic int other_field_skip();
    logic [31:0] step;
    logic [31:0] offset [0:1];
    step = 32'h0001_0000;
    offset[0] = 0;
    offset[1] = 0;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[2 * i] == REG_V_STEP)
        step = setup_words[2 * i + 1];
      if (setup_words[2 * i] == REG_V_OFFSET0)
        offset[0] = setup_words[2 * i + 1];
      if (setup_words[2 * i] == REG_V_OFFSET1)
        offset[1] = setup_words[2 * i + 1];
    end
    if (step != 32'h0001_0000 || offset[0][15:0] != 0 || offset[1][15:0] != 0)
      return -1;
    if (offset[case_field] < offset[!case_field])
      return -1;
    return int'((offset[case_field] - offset[!case_field]) >> 16);
  endfunction

  // RESETS
  int reset_cycles = 40;

  // The resets are low from time 0 and pulsed twice at power-up. A two-state simulator starts the
  // synchronizer outputs at 0, so the first pulse only brings them to 1, and the second gives the
  // falling edge that the asynchronous resets behind them act on. Each pulse spans at least four
  // ring_clk periods, since a synchronizer started at random needs two edges in reset.
  task automatic pulse_resets(input int cycles);
    realtime start;
    start = $realtime;
    core_rst_n = 0;
    vin_rst_n = 0;
    ring_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    while ($realtime - start < 4.0 * ring_period_ns())
      @(posedge core_clk);
    #3.1;
    ring_rst_n = 1;
    vin_rst_n = 1;
    #5.3;
    core_rst_n = 1;
  endtask

  task automatic reset_all();
    #1.0;
    if (!vin_running)
      fail("vin_clk stopped through the power-up reset");
    pulse_resets(reset_cycles);
    repeat (80) @(posedge core_clk);
    #1.0;
    pulse_resets(reset_cycles);

    // A frame starting within 3 ring_clk edges of the release may be ignored.
    fork
      repeat (8) @(posedge core_clk);
      repeat (4) @(posedge ring_clk);
    join
    x_check = 1;
    monitor_enable = 1;
    spi_enable = 1;
  endtask

  // START OF JUDGING
  // Sign-off starts registers at random values, so no output is judged before its reset has
  // acted. The fs pins are followed from the fourth vin_clk rise after the first release of
  // vin_rst_n, and the picture, DAC, ring and unknown-value checks start at the end of reset_all.
  logic vin_judged = 0;

  initial begin : vin_judging
    @(posedge vin_rst_n);
    repeat (4) @(posedge vin_clk);
    vin_judged = 1;
    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
      fail($sformatf("fs_drop %b and fs_repeat %b after the input reset, expected low", fs_drop, fs_repeat));
  end

  // FIELD REQUESTS ON FS_DROP AND FS_REPEAT
  // The frame store takes a request at the first vin_clk rise that sees a pin high, so a pulse
  // that a reset cuts before that rise is no request. A stricter frame store, which takes a pulse
  // only when both pins hold the same values at two consecutive rises, is followed beside it
  // (strict_requests).
  int      raised_requests = 0;      // field-request pulses on the pins, taken or not
  int      field_requests = 0;       // field requests that the frame store took
  int      strict_requests = 0;
  int      drop_pulses = 0;
  int      repeat_pulses = 0;
  int      request_field = 0;
  int      request_line = 0;
  logic [1:0] pulse_pins = 0;
  int      pulse_length = 0;
  int      pulse_start_line = 0;
  logic    pulse_start_field = 0;
  realtime pulse_start_eav_age = 0;

  function automatic int window_first(input logic f);
    if (standard)
      return f ? 336 : 23;
    else
      return f ? 283 : 21;
  endfunction

  function automatic int window_last(input logic f);
    if (standard)
      return f ? 623 : 310;
    else
      return f ? 525 : 263;
  endfunction

  function automatic int window_of(input int line, input logic f);
    if (line >= window_first(f) && line <= window_last(f))
      return line - window_first(f);
    return -1;
  endfunction

  function automatic real line_ns();
    return (standard ? 1728.0 : 1716.0) * 1000.0 / 27.0;
  endfunction

  // The pins are launched by vin_clk, so a pulse lasts the number of vin_clk edges between its
  // rise and its fall.
  longint  pulse_rise_cycle = 0;
  longint  pulse_fall_cycle = -10;

  always @(fs_drop or fs_repeat) begin
    if (vin_judged)
      follow_fs_pins({fs_drop, fs_repeat});
  end

  task automatic follow_fs_pins(input logic [1:0] pins);
    if (x_check && $isunknown(pins))
      fail("unknown value on fs_drop or fs_repeat");
    if (pins != 0 && pulse_pins == 0) begin
      if (vin_cycles - pulse_fall_cycle < 2)
        fail("fs pulses separated by fewer than two idle cycles");
      pulse_pins = pins;
      pulse_rise_cycle = vin_cycles;
      pulse_start_line = u_vout.current_line;
      pulse_start_field = u_vout.current_field;
      pulse_start_eav_age = $realtime - u_vout.eav_time;
    end else if (pins != 0 && pins != pulse_pins) begin
      fail($sformatf("fs_drop and fs_repeat changed apart inside a pulse (%b then %b)", pulse_pins, pins));
      pulse_pins = pins;
    end else if (pins == 0 && pulse_pins != 0) begin
      pulse_length = int'(vin_cycles - pulse_rise_cycle);
      pulse_fall_cycle = vin_cycles;
      if (pulse_length != 2 && vin_rst_n && core_rst_n)
        fail($sformatf("fs pulse %b lasted %0d vin_clk cycles, expected 2", pulse_pins, pulse_length));
      if (pulse_pins == 2'b11 && pulse_length >= 2)
        strict_requests++;
      register_pulse(pulse_pins, pulse_length >= 1);
      pulse_pins = 0;
    end
  endtask

  // The field request for field f is raised at the EAV that begins the line FS_LEAD lines before
  // the field's first picture line (window line out_top).
  function automatic int request_line_of(input logic f);
    int line;
    int total;
    total = standard ? 625 : 525;
    line = window_first(f) + int'(shadow[REG_OUT_V][24:16]) - int'(shadow[REG_CONTROL][7:4]);
    return ((line - 1) % total + total) % total + 1;
  endfunction

  // A request reaches the pins within 1 us of its EAV. The EAV itself reaches vout_data up to 6
  // core cycles after the count, so a pulse up to 200 ns ahead of it is taken as on time.
  task automatic register_pulse(input logic [1:0] pins, input logic taken);
    int  line;
    logic f;
    line = pulse_start_line;
    f = pulse_start_field;
    if (pulse_start_eav_age > line_ns() - 200.0) begin
      line = line % (standard ? 625 : 525) + 1;
      f = (line == request_line_of(1)) ? 1'b1 : (line == request_line_of(0)) ? 1'b0 : f;
    end else if (pins == 2'b11 && pulse_start_eav_age > 1000.0 && u_vout.anchored) begin
      fail($sformatf("field request %0.0f ns after the EAV of line %0d, expected within 1 us", pulse_start_eav_age, line));
    end
    case (pins)
      2'b11: begin
        if (u_vout.anchored && line != request_line_of(0) && line != request_line_of(1))
          fail($sformatf("field request on output line %0d, expected on line %0d or %0d (FS_LEAD %0d, out_top %0d)",
                         line, request_line_of(0), request_line_of(1), shadow[REG_CONTROL][7:4], shadow[REG_OUT_V][24:16]));
        request_field = (line == request_line_of(1)) ? 1 : (line == request_line_of(0)) ? 0 : int'(f);
        request_line = line;
        raised_requests++;
        if (taken) begin
          field_requests++;
          note($sformatf("field request for field %0d on line %0d", request_field, line));
        end else begin
          note($sformatf("field request for field %0d on line %0d cut before a vin_clk rise", request_field, line));
        end
      end
      2'b10: begin
        drop_pulses += taken;
        note($sformatf("fs_drop alone on line %0d", line));
      end
      2'b01: begin
        repeat_pulses += taken;
        note($sformatf("fs_repeat alone on line %0d", line));
      end
      default: ;
    endcase
  endtask

  // The input reset falls in the vin_clk low phase after the given number of rises that see the
  // next field-request pulse (0: before the frame store samples it, 1: between its two rises),
  // and is held for 8 cycles.
  task automatic cut_next_request(input int rises);
    while (!({fs_drop, fs_repeat} == 2'b11))
      @(fs_drop or fs_repeat);
    repeat (rises) @(posedge vin_clk);
    @(negedge vin_clk);
    #1.0;
    vin_rst_n = 0;
    #1.0;
    if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
      fail("fs pins not low at once in an input reset during a field request");
    repeat (8) @(negedge vin_clk);
    #1.0;
    vin_rst_n = 1;
  endtask

  // FRAME STORE
  // Modes: 0 ignores requests, 1 answers a request for case_field, 2 answers any request with
  // the F bit set to match it.
  int      store_mode = 0;
  logic    store_busy = 0;
  int      store_fields = 0;
  int      store_word = 0;           // index of the word being sent
  int      store_row = 0;            // paced slots started in this field
  longint  store_start_cycle = 0;
  longint  words_in_core_reset = 0;  // valid words, timing codes too
  logic    armed_compare = 0;
  logic    compare_any_field = 0;      // the other field is answered so that expect.hex holds for it
  int      other_skip = 0;

  // INPUT WORD ACCOUNTING
  // The bench follows the structure of the words it sends, so that the words a reset or a closed
  // stream drops can be counted. Active pixels run from an SAV with V = 0 to the next Y = 3FF.
  // A mark splits the pixels sent after it into those of the line under way at the mark (cut)
  // and those of later lines.
  logic [9:0] sent_history [0:2] = '{10'h0, 10'h0, 10'h0};
  logic       sent_in_line = 0;
  int         sent_lines = 0;          // SAVs with V = 0 presented
  int         mark_line = 0;
  longint     mark_pixels = 0;
  longint     mark_cut_pixels = 0;

  task automatic mark_input();
    mark_line = sent_lines;
    mark_pixels = 0;
    mark_cut_pixels = 0;
  endtask

  task automatic track_word(input logic [19:0] word);
    logic [9:0] y;
    y = word[19:10];
    if (y == 10'h3FF) begin
      sent_in_line = 0;
    end else if (sent_history[2] == 10'h3FF && sent_history[1] == 10'h000 && sent_history[0] == 10'h000) begin
      if (!y[7] && !y[6]) begin
        sent_in_line = 1;
        sent_lines++;
      end
    end else if (sent_in_line) begin
      mark_pixels++;
      if (sent_lines == mark_line)
        mark_cut_pixels++;
    end
    sent_history[2] = sent_history[1];
    sent_history[1] = sent_history[0];
    sent_history[0] = y;
  endtask

  // Words are driven after a falling edge and sampled at the next rising edge, so the reset pins
  // are judged at that edge.
  task automatic present_word(input logic [19:0] word);
    vin_valid = 1;
    vin_data = word;
    @(posedge vin_clk);
    track_word(word);
    if (window_open) begin
      window_words++;
      window_gap_ns = ($realtime - window_gap_from > window_gap_ns) ? $realtime - window_gap_from : window_gap_ns;
      window_gap_from = $realtime;
    end
    if (!core_rst_n && vin_rst_n)
      words_in_core_reset++;
  endtask

  function automatic logic [9:0] flip_trs(input logic [9:0] xyz);
    logic f;
    logic v;
    logic h;
    f = !xyz[8];
    v = xyz[7];
    h = xyz[6];
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  task automatic drive_idle();
    vin_valid = 0;
    vin_data = 20'($urandom);
  endtask

  task automatic send_field(input logic flip, input int skip_rows);
    longint start;
    longint target;
    int     slot;
    logic [19:0] word;
    store_busy = 1;
    store_word = 0;
    store_row = 0;
    repeat (64) @(posedge vin_clk);
    start = vin_cycles;
    store_start_cycle = start;
    slot = 0;
    store_word = 0;
    store_row = 0;
    while (store_word < input_count) begin
      target = start + longint'(slot) * case_pace;
      if (input_words[store_word][20] && case_pace > 0 && target - vin_cycles > 20) begin
        @(negedge vin_clk);
        drive_idle();
        while (target - vin_cycles > 20)
          @(posedge poll_tick);
      end
      @(negedge vin_clk);
      if (input_words[store_word][20] && case_pace > 0 && vin_cycles < target) begin
        drive_idle();
      end else begin
        if (input_words[store_word][20] && store_row >= 1 && store_row <= skip_rows) begin
          store_row++;
          while (store_word + 1 < input_count && !input_words[store_word + 1][20])
            store_word++;
          store_word++;
          continue;
        end
        if (input_words[store_word][20]) begin
          slot++;
          store_row++;
        end
        word = input_words[store_word][19:0];
        if (flip && store_word >= 3 && input_words[store_word - 3][19:10] == 10'h3FF &&
            input_words[store_word - 2][19:10] == 10'h000 && input_words[store_word - 1][19:10] == 10'h000)
          word = {flip_trs(word[19:10]), flip_trs(word[9:0])};
        store_word++;
        present_word(word);
      end
    end
    @(negedge vin_clk);
    drive_idle();
    store_fields++;
    store_busy = 0;
  endtask

  initial begin : frame_store
    int seen;
    logic flip;
    seen = 0;
    forever begin
      while (!(field_requests != seen))
        @(posedge poll_tick);
      seen = field_requests;
      flip = 0;
      if (store_mode == 2)
        flip = (request_field != case_field);
      if ((store_mode == 1 && request_field == case_field) || store_mode == 2) begin
        if (armed_compare && (request_field == case_field || compare_any_field))
          arm_compare(request_field);
        send_field(flip, (flip && compare_any_field) ? other_skip : 0);
      end
    end
  end

  // OUTPUT PICTURE CHECK
  // Policies for the window lines of a field: 0 free, 1 black, 2 compared with expect.hex.
  localparam int POLICY_FREE = 0;
  localparam int POLICY_BLACK = 1;
  localparam int POLICY_EXPECT = 2;

  int   default_policy = POLICY_FREE;
  int   field_policy = POLICY_FREE;
  logic compare_armed = 0;
  int   compare_field = 0;
  int   compared_fields = 0;
  int   compared_lines = 0;
  int   mismatched_lines = 0;
  int   black_lines = 0;
  int   picture_lines = 0;
  int   lines_seen = 0;
  realtime picture_start_ns = 0;
  realtime picture_end_ns = 0;

  // INPUT IN THE POWER WINDOW
  // Input words presented between picture_start_ns and picture_end_ns, and the longest stretch
  // without one, window edges included.
  logic    window_open = 0;
  longint  window_words = 0;
  realtime window_gap_ns = 0;
  realtime window_gap_from = 0;
  logic    window_store_busy = 0;   // the frame store was sending at both window edges

  task automatic arm_compare(input int f);
    compare_armed = 1;
    compare_field = f;
  endtask

  function automatic logic line_is_black();
    for (int k = 0; k < 1440; k++) begin
      if (u_vout.line_words[k] != ((k % 2 == 0) ? 10'h200 : 10'h040))
        return 0;
    end
    return 1;
  endfunction

  function automatic int line_differences(input int w);
    int count;
    count = 0;
    for (int k = 0; k < 1440; k++) begin
      if (u_vout.line_words[k] != expect_words[w * 1440 + k])
        count++;
    end
    return count;
  endfunction

  task automatic report_mismatch(input int line, input int w, input int count);
    int first;
    first = -1;
    for (int k = 0; k < 1440 && first < 0; k++) begin
      if (u_vout.line_words[k] != expect_words[w * 1440 + k])
        first = k;
    end
    fail($sformatf("case %s field %0d window line %0d (line %0d): %0d of 1440 words differ, first at word %0d: expected %03h, seen %03h",
                   case_name, u_vout.line_field, w, line, count, first, expect_words[w * 1440 + first], u_vout.line_words[first]));
  endtask

  // Edge of a sloping-edge picture line: the first raster pixel whose Y reaches 200
  int   edge_position [0:1][0:287];
  logic edge_seen [0:1][0:287] = '{default: '{default: 1'b0}};

  function automatic int line_edge();
    for (int x = 0; x < 720; x++) begin
      if (u_vout.line_words[2 * x + 1] >= 10'h200)
        return x;
    end
    return 720;
  endfunction

  task automatic check_line();
    int   line;
    int   w;
    logic f;
    logic black;
    line = u_vout.line_number;
    f = u_vout.line_field;
    lines_seen++;
    if (!u_vout.line_anchored)
      return;
    w = window_of(line, f);
    black = line_is_black();
    if (black)
      black_lines++;
    else
      picture_lines++;

    if (w < 0) begin
      if (!black)
        fail($sformatf("line %0d outside the window carries picture", line));
      return;
    end

    if (w == 0) begin
      field_policy = default_policy;
      if (compare_armed && f == compare_field) begin
        compare_armed = 0;
        field_policy = POLICY_EXPECT;
      end
    end

    case (field_policy)
      POLICY_BLACK: begin
        if (!black)
          fail($sformatf("window line %0d of field %0d (line %0d) is not black", w, f, line));
      end
      POLICY_EXPECT: begin
        if (w < expect_lines) begin
          int count;
          count = line_differences(w);
          compared_lines++;
          edge_position[f][w] = line_edge();
          edge_seen[f][w] = 1;
          if (count != 0) begin
            mismatched_lines++;
            report_mismatch(line, w, count);
          end
          if (w == power_first)
            open_window();
          if (w == power_last)
            close_window();
          if (w == expect_lines - 1) begin
            compared_fields++;
            note($sformatf("field %0d compared, %0d lines", f, expect_lines));
          end
        end else if (w >= int'(out_top) + int'(out_lines) && !black) begin
          fail($sformatf("window line %0d below the picture (OUT_V %0d lines from %0d) is not black", w, out_lines, out_top));
        end
      end
      default: ;
    endcase
  endtask

  task automatic open_window();
    picture_start_ns = $realtime;
    window_open = 1;
    window_words = 0;
    window_gap_ns = 0;
    window_gap_from = $realtime;
    window_store_busy = store_busy && store_row >= 1;
  endtask

  task automatic close_window();
    picture_end_ns = $realtime;
    window_open = 0;
    if ($realtime - window_gap_from > window_gap_ns)
      window_gap_ns = $realtime - window_gap_from;
    window_store_busy = window_store_busy && store_busy && store_word < input_count;
    note($sformatf("%0d input words in the picture window of %0.0f ns, at most %0.0f ns apart",
                   window_words, picture_end_ns - picture_start_ns, window_gap_ns));
  endtask

  // A paced workload must present input all through the window: rows started before it and
  // still to come after it, and no stretch of a whole pacing period without a word.
  task automatic check_steady_window(input string what);
    real slot_ns;
    slot_ns = real'(case_pace) * vin_period_ns;
    if (picture_end_ns <= picture_start_ns)
      fail($sformatf("%s: no picture window", what));
    else if (!window_store_busy || window_gap_ns >= slot_ns)
      fail($sformatf("%s: paced input not running through the picture window (frame store busy at both edges %0d, %0.0f ns without a word, pacing period %0.0f ns)",
                     what, window_store_busy, window_gap_ns, slot_ns));
  endtask

  initial begin : line_check
    forever begin
      @(u_vout.line_serial);
      check_line();
    end
  end

  // WAITING
  // Waits poll on a slow tick, because every distinct wait expression would otherwise be
  // evaluated at each simulation step.
  task automatic wait_lines(input int count);
    int target;
    target = u_vout.eav_total + count;
    while (!(u_vout.eav_total >= target))
      @(posedge poll_tick);
  endtask

  task automatic wait_line(input int line);
    while (!(u_vout.anchored && u_vout.current_line == line))
      @(posedge poll_tick);
  endtask

  task automatic wait_compared(input int fields, input int limit_lines);
    int target;
    target = u_vout.eav_total + limit_lines;
    while (!(compared_fields >= fields || u_vout.eav_total >= target))
      @(posedge poll_tick);
    if (compared_fields < fields) begin
      logic [31:0] status;
      logic [31:0] control;
      read_status(status);
      ring_read(REG_CONTROL, control);
      fail($sformatf("case %s: field not compared within %0d lines (%0d field requests, %0d fields sent, STATUS %08h, CONTROL %08h)",
                     case_name, limit_lines, field_requests, store_fields, status, control));
    end
  endtask

  task automatic expect_status_bit(input int position, input logic value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[position] != value)
      fail($sformatf("%s: STATUS %08h, bit %0d expected %0d", what, status, position, value));
  endtask

  task automatic expect_counter(input logic [7:0] address, input int low, input int high, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high)
      fail($sformatf("%s: counter %02h reads %0d, expected %0d..%0d", what, address, data[15:0], low, high));
  endtask

  // END OF RUN
  task automatic finish_run();
    int total;
    $display("FIGURE cycles %0d", core_cycles);
    if (picture_end_ns > picture_start_ns) begin
      $display("FIGURE picture_start_ns %0d", longint'(picture_start_ns));
      $display("FIGURE picture_end_ns %0d", longint'(picture_end_ns));
    end
    note($sformatf("%0d output lines checked, %0d black, %0d with picture, %0d compared, %0d ring frames",
                   lines_seen, black_lines, picture_lines, compared_lines, ring_frames));
    total = error_count + u_vout.error_count + u_dac.error_count;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors (bench %0d, output %0d, spi %0d)", total, error_count, u_vout.error_count, u_dac.error_count);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    repeat (int'(watchdog_ns / 1.0e6))
      #1000000;
    error_count++;
    $display("BENCH FAIL watchdog: run %s still going after %0.1f ms", test_name, watchdog_ns / 1.0e6);
    finish_run();
  end

  // RUNS
  // COMMON STEPS

  // The first `writes` lines of setup.hex (all for -1) are written straight after the reset, so
  // that the picture can fill the first output field.
  task automatic start_case(input string name, input int writes = 0);
    if (name != "")
      load_case(name);
    reset_all();
    if (writes != 0)
      apply_setup(0, writes < 0 ? setup_count : writes);
    while (!(u_vout.anchored))
      @(posedge poll_tick);
  endtask

  task automatic check_no_loss(input string what);
    expect_counter(REG_FIFO_OVERFLOW, 0, 0, what);
    expect_counter(REG_INPUT_DROPPED, 0, 0, what);
    expect_counter(REG_LINE_OVERRUN, 0, 0, what);
    expect_counter(REG_ELASTIC_OVERRUN, 0, 0, what);
  endtask

  task automatic check_picture_status(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_INPUT_LOST] || status[STATUS_COEF_INVALID] || !status[STATUS_PICTURE_RUNNING] ||
        status[STATUS_H_STEP_ERROR] || status[STATUS_V_STEP_ERROR])
      fail($sformatf("%s: STATUS %08h, expected picture running with no loss or error", what, status));
  endtask

  // Index of the n-th write (from 0) to a register in setup.hex, or -1.
  function automatic int setup_index(input logic [7:0] address, input int nth);
    int seen;
    seen = 0;
    for (int i = 0; i < setup_count; i++) begin
      if (setup_words[2 * i] == address) begin
        if (seen == nth)
          return i;
        seen++;
      end
    end
    return -1;
  endfunction

  // Waits until the frame store is the given number of words into paced slot `row`.
  task automatic wait_store_burst(input int row, input int words);
    int target;
    target = slot_start(row) + words;
    while (!(store_busy && store_word >= target))
      @(posedge poll_tick);
    @(negedge vin_clk);
  endtask

  function automatic int slot_start(input int row);
    int slots;
    slots = 0;
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i][20]) begin
        if (slots == row)
          return i;
        slots++;
      end
    end
    return input_count;
  endfunction

  // REFERENCE, DAC AND VCXO
  // A full-scale DAC word moves the core period by 2.5 %, so that the loop locks within a few
  // tens of lines at the highest proportional gain.
  task automatic start_reference(input int first_line);
    vcxo_gain = 0.025;
    reference_start_line = first_line;
    reference_enable = 1;
  endtask

  task automatic wait_locked(input int limit_lines, output int lines_taken);
    logic [31:0] status;
    int start;
    start = u_vout.eav_total;
    lines_taken = -1;
    while (u_vout.eav_total - start < limit_lines) begin
      read_status(status);
      if (status[STATUS_REF_LOCKED]) begin
        lines_taken = u_vout.eav_total - start;
        return;
      end
      wait_lines(2);
    end
  endtask

  // WORKLOAD
  // The setup is written before the first field request, so the first output field after the
  // reset (field 0) carries the picture. The frame store answers every request, with F set to
  // match, and the window lines of field 0 are compared. With ring_clk at 100 ns the setup takes
  // about 80 lines, and field 0 of the second frame is compared.
  task automatic run_workload();
    store_mode = 2;
    armed_compare = 1;
    start_case("workload", -1);
    ring_to_nominal();
    drop_pulses = 0;
    repeat_pulses = 0;
    wait_compared(1, $test$plusargs("ring_nominal") ? 560 : 60);
    check_steady_window("workload");
    check_no_loss("workload");
    check_picture_status("workload");
    if (drop_pulses != 0 || repeat_pulses != 0)
      fail($sformatf("workload: %0d drop and %0d repeat requests on a paced input", drop_pulses, repeat_pulses));
  endtask

  // RATE
  task automatic run_rate();
    logic [31:0] overflow;
    logic [31:0] dropped;
    logic [31:0] line_overrun;
    logic [31:0] elastic_overrun;
    real         lost;
    real         ratio;
    int          line_pixels;
    load_case("rate");
    vin_period_ns = core_period_ns;
    if (case_pace != 0 || case_input_lines < 2 || case_pixels < 2 * 1920)
      fail($sformatf("rate: case presents %0d pixels on %0d lines with pacing %0d, needs two HD lines back to back",
                     case_pixels, case_input_lines, case_pace));
    store_mode = 1;
    armed_compare = 1;
    start_case("", -1);
    wait_compared(1, 60);
    while (!(!store_busy))
      @(posedge poll_tick);
    ring_read(REG_FIFO_OVERFLOW, overflow);
    ring_read(REG_INPUT_DROPPED, dropped);
    ring_read(REG_LINE_OVERRUN, line_overrun);
    ring_read(REG_ELASTIC_OVERRUN, elastic_overrun);
    line_pixels = case_pixels / (case_input_lines > 0 ? case_input_lines : 1);
    lost = real'(overflow[15:0]) + real'(dropped[15:0]) + real'(line_pixels) * (real'(line_overrun[15:0]) + real'(elastic_overrun[15:0]));
    ratio = (real'(case_pixels) - lost) / real'(case_pixels);
    if (ratio < 0.0)
      ratio = 0.0;
    note($sformatf("rate: %0d pixels presented, FIFO overflow %0d, dropped %0d, line overrun %0d, elastic overrun %0d",
                   case_pixels, overflow[15:0], dropped[15:0], line_overrun[15:0], elastic_overrun[15:0]));
    $display("FIGURE input_pixels_per_cycle %0.4f", ratio);
    if (lost > 0.0)
      fail($sformatf("rate: %0.0f pixels lost at one pixel per core cycle", lost));
  endtask

  // SD
  task automatic run_sd();
    store_mode = 1;
    default_policy = POLICY_BLACK;
    armed_compare = 1;
    start_case("sd", -1);
    ring_to_nominal();
    wait_compared(1, 40);
    check_steady_window("sd");
    check_no_loss("sd");
    check_picture_status("sd");
    expect_counter(REG_DROP_REQUESTS, 0, 0, "sd");
    expect_counter(REG_REPEAT_REQUESTS, 0, 0, "sd");
  endtask

  // IDLE
  // vin_clk runs through the power-up reset, whose synchronizers need its edges, and stops at
  // its end.
  task automatic run_idle();
    int lines_taken;
    fork
      start_case("");
      begin
        wait (monitor_enable);
        @(negedge vin_clk);
        vin_running = 0;
      end
    join
    allow_jump = 1;
    default_policy = POLICY_BLACK;
    start_reference(495);
    write_register(REG_PLL_GAIN, 32'h0001_00FF);
    write_register(REG_STATUS_CLEAR, 32'h10);
    write_register(REG_CONTROL, 32'h39);
    ring_flush();
    ring_to_nominal();
    expect_status_bit(STATUS_INPUT_LOST, 1, "idle with vin_clk stopped");
    wait_locked(60, lines_taken);
    if (lines_taken < 0)
      fail("idle: reference not locked within 60 lines");
    picture_start_ns = $realtime;
    wait_lines(12);
    picture_end_ns = $realtime;
    expect_status_bit(STATUS_INPUT_LOST, 1, "idle at the end");
    expect_status_bit(STATUS_REF_LOCKED, 1, "idle at the end");
    if (picture_lines != 0)
      fail($sformatf("idle: %0d output lines carried picture", picture_lines));
    if (field_requests + drop_pulses + repeat_pulses != 0)
      fail("idle: frame-store requests with vin_clk stopped");
  endtask

  // INPUT DROPPED AFTER A RESET
  logic    release_edge_valid = 0;   // an input word at the first vin_clk edge after a release

  task automatic sample_release_edge();
    @(posedge vin_clk);
    release_edge_valid = vin_valid;
  endtask

  // The release falls in the middle of a line, and the rest of that line is counted with the
  // later lines of the interrupted field. Every valid word presented in the reset counts (held),
  // timing codes too, but after the release only pixels count.
  task automatic expect_dropped_after_release(input string what, input longint held, input int slack);
    logic [31:0] data;
    longint      later;
    longint      low;
    longint      high;
    later = mark_pixels - mark_cut_pixels;
    if (mark_cut_pixels < 3)
      fail($sformatf("%s: the release fell outside a line's pixels, so the first input words after it were no pixels", what));
    low = held + mark_cut_pixels + later - slack;
    high = held + mark_cut_pixels + later + slack;
    ring_read(REG_INPUT_DROPPED, data);
    note($sformatf("%s: INPUT_DROPPED %0d, %0d words presented in reset, %0d pixels of the cut line and %0d of later lines after the release",
                   what, data[15:0], held, mark_cut_pixels, later));
    if (longint'(data[15:0]) < low || longint'(data[15:0]) > high)
      fail($sformatf("%s: INPUT_DROPPED reads %0d, expected %0d..%0d", what, data[15:0], low, high));
  endtask

  // RESET OF THE CORE DOMAIN
  // Short core resets first place the end of a write frame 1 to 6 ring_clk edges after their
  // release, and the setup is then written again. The core reset proper is asserted inside an
  // input burst, with the picture running and a write on its way to the core. One write frame
  // runs wholly inside it and the command of the next ends just after the release, so that both
  // a command and an input word arrive in the first cycle after it. The release falls about 2 us
  // into the burst of the next row.
  task automatic check_core_reset_pins();
    if (adc_clk !== 1'b0 || vout_clk !== 1'b1 || dac_sclk !== 1'b1 || vout_data !== 10'h000 ||
        dac_cs_n !== 1'b1 || dac_mosi !== 1'b0 || fs_drop !== 1'b0 || fs_repeat !== 1'b0)
      fail($sformatf("pins in core reset: adc_clk %b vout_clk %b dac_sclk %b vout_data %03h dac_cs_n %b dac_mosi %b fs %b%b",
                     adc_clk, vout_clk, dac_sclk, vout_data, dac_cs_n, dac_mosi, fs_drop, fs_repeat));
  endtask

  task automatic run_reset_core();
    longint      earlier;
    longint      during;
    logic [31:0] value;
    logic [1:0]  inside_status;
    logic [1:0]  outcome;
    realtime     release_time;
    realtime     frames_ns;
    int          eav_seen;
    store_mode = 1;
    default_policy = POLICY_BLACK;
    load_case("sd");
    reset_all();
    for (int edges = 1; edges <= 6; edges++)
      core_reset_before_write(edges);
    apply_setup(0, setup_count);
    write_register(REG_H_OFFSET, 32'h0000_0000);
    ring_flush();
    armed_compare = 1;

    // The reset falls 1 ns after the edge that follows the frame end, when the command has left
    // the ring side and not yet reached the registers.
    wait_store_burst(3, 20);
    fork
      ring_access(OP_WRITE, REG_COEF_DATA0, 32'h1357_9BDF);
      begin
        wait (ring_frame);
        wait (!ring_frame);
        repeat (2) @(posedge ring_clk);
        #1.0;
        earlier = words_in_core_reset;
        monitor_enable = 0;
        spi_enable = 0;
        core_rst_n = 0;
        resync_count++;
        compare_armed = 0;
        armed_compare = 0;
        field_policy = POLICY_BLACK;
        #1.0;
        check_core_reset_pins();
      end
    join
    repeat (20) @(posedge ring_clk);
    check_core_reset_pins();

    frames_ns = real'(64 + 48) * ring_period_ns();
    while (real'(store_start_cycle + 4 * case_pace - vin_cycles) * vin_period_ns > frames_ns - 2000.0)
      @(posedge poll_tick);
    ring_allow_refusal = 1;
    ring_access(OP_WRITE, REG_H_OFFSET, 32'h00AB_CDEF);
    if (!(last_status == RESPONSE_REFUSED && last_response[39:0] == {REG_COEF_DATA0, 32'h0}) &&
        !(last_status == RESPONSE_DONE && last_response[39:0] == {REG_COEF_DATA0, 32'h1357_9BDF}))
      fail($sformatf("reset_core: write cut by the core reset answered %012h, expected refused with data 0 or done", last_response));
    fork
      ring_access(OP_WRITE, REG_H_OFFSET, 32'h0012_3456);
      begin
        wait (ring_frame);
        repeat (48) @(negedge ring_clk);
        if (ring_own_timing)
          #40.0;
        else
          #5.0;
        check_core_reset_pins();
        release_time = $realtime;
        eav_seen = u_vout.eav_total;
        mark_input();
        core_rst_n = 1;
        monitor_enable = 1;
        spi_enable = 1;
        sample_release_edge();
      end
    join
    shadow_reset();
    inside_status = last_status;
    if (inside_status != RESPONSE_REFUSED || last_response[31:0] != 0)
      fail($sformatf("reset_core: write inside the core reset answered %012h, expected refused with data 0", last_response));
    during = words_in_core_reset - earlier;
    ring_flush();
    outcome = last_status;
    ring_allow_refusal = 0;
    ring_read(REG_H_OFFSET, value);
    note($sformatf("reset_core: write ending at the release answered %0d, H_OFFSET %08h, %0d words presented in reset",
                   outcome, value, during));
    if (outcome == RESPONSE_DONE && value != 32'h0012_3456)
      fail($sformatf("reset_core: accepted write left H_OFFSET at %08h", value));
    if (outcome == RESPONSE_REFUSED && value != 0)
      fail($sformatf("reset_core: refused write left H_OFFSET at %08h", value));
    if (outcome != RESPONSE_DONE && outcome != RESPONSE_REFUSED)
      fail($sformatf("reset_core: write ending at the release answered status %0d", outcome));
    if (!release_edge_valid)
      fail("reset_core: no input word at the first vin_clk edge after the release");

    while (!(u_vout.eav_total > eav_seen))
      @(posedge poll_tick);
    if (u_vout.eav_time - release_time < 1440.0 * 1000.0 / 27.0 || u_vout.eav_time - release_time > 1440.0 * 1000.0 / 27.0 + 500.0 ||
        !u_vout.current_field || !u_vout.eav_vblank)
      fail($sformatf("reset_core: first EAV %0.1f ns after the release with F=%0d V=%0d, expected line 2 after 1440 words",
                     u_vout.eav_time - release_time, u_vout.current_field, u_vout.eav_vblank));

    // Every word presented in the reset is dropped, timing codes too. The stream stays closed
    // after it (run = 0, no field start yet), so the pixels of the interrupted field are dropped too.
    while (!(!store_busy))
      @(posedge poll_tick);
    expect_dropped_after_release("reset_core", during, 3);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h30, "reset_core CONTROL after the reset");
    expect_register(REG_COEF_DATA0, 32'hFFFF_FFFF, 32'h0, "reset_core write cut by the reset");
    expect_status_bit(STATUS_COEF_INVALID, 1, "reset_core after the reset");

    // No field has started since the release, so only input_lost and coef_invalid are set. The
    // output field bit follows the raster.
    expect_register(REG_STATUS, ~(32'h1 << STATUS_FIELD), 32'h11, "reset_core STATUS after the reset");
    write_register(REG_INPUT_DROPPED, 32'h0);

    apply_setup(0, setup_count);
    armed_compare = 1;
    wait_compared(1, 60);
    check_no_loss("reset_core restart");
    reset_core_clock_stopped();
  endtask

  task automatic expect_refused(input logic [47:0] response, input logic [7:0] address, input string what);
    if (response[47:46] != RESPONSE_REFUSED || response[45:40] != 0 || response[39:32] != address || response[31:0] != 0)
      fail($sformatf("reset_core: %s of %02h inside the core reset answered %012h, expected refused with data 0", what, address, response));
  endtask

  // The core reset is asserted and released with core_clk stopped low, so that it has to act
  // without a clock edge, and the clock returns 1 us after the release. A write and a read end
  // inside the reset.
  task automatic reset_core_clock_stopped();
    logic [47:0] write_response;
    logic [47:0] read_response;
    store_mode = 0;
    write_register(REG_H_OFFSET, 32'h0076_5432);
    ring_flush();

    // Reset with the clock stopped
    monitor_enable = 0;
    spi_enable = 0;
    core_clk_held = 1;
    repeat (4) @(negedge ring_clk);
    core_rst_n = 0;
    resync_count++;
    armed_compare = 0;
    compare_armed = 0;
    field_policy = POLICY_BLACK;
    repeat (4) @(negedge ring_clk);
    check_core_reset_pins();

    ring_allow_refusal = 1;
    ring_access(OP_WRITE, REG_H_OFFSET, 32'h0011_2233);
    ring_access(OP_READ, REG_H_OFFSET, 0);
    write_response = last_response;
    ring_access(OP_NONE, 0, 0);
    read_response = last_response;
    ring_allow_refusal = 0;
    expect_refused(write_response, REG_H_OFFSET, "write");
    expect_refused(read_response, REG_H_OFFSET, "read");
    check_core_reset_pins();

    core_rst_n = 1;
    #1000.0;
    core_clk_held = 0;
    shadow_reset();
    fork
      repeat (8) @(posedge core_clk);
      repeat (4) @(posedge ring_clk);
    join
    expect_register(REG_H_OFFSET, 32'hFFFF_FFFF, 32'h0, "reset_core H_OFFSET after a reset with core_clk stopped");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h30, "reset_core CONTROL after a reset with core_clk stopped");
  endtask

  // RESET OF THE INPUT DOMAIN
  // Both output fields show a sloping edge from a 1080i frame. The input reset falls inside row 12
  // of field 0, after the last row that its picture uses, so that picture is compared whole. The
  // field sent for field 1 after the release is compared too, and the edge must move right on
  // every line of the frame that the two fields make up. A second input reset cuts the request
  // for field 1 between its two sampling rises. A ring write runs through each reset, and the
  // command of the first ends in the first cycle after the release. Both must be done.
  task automatic run_reset_vin();
    logic [31:0] underrun;
    int          raised;
    int          strict;
    store_mode = 1;
    default_policy = POLICY_BLACK;
    armed_compare = 1;
    start_case("slope_f0", -1);

    // vin_clk and ring_clk share their edges here. The input reset falls 28 bits into a write
    // frame, and its release 1 ns after the falling edge at which that frame ends.
    wait_store_burst(13, 271);
    armed_compare = 0;
    fork
      ring_access(OP_WRITE, REG_COEF_DATA0, 32'h1357_9BDF);
      begin
        wait (ring_frame);
        repeat (28) @(negedge vin_clk);
        #2.0;
        vin_rst_n = 0;
        #1.0;
        if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
          fail("reset_vin: fs pins not low at once in the input reset");
        repeat (20) @(negedge vin_clk);
        if (fs_drop !== 1'b0 || fs_repeat !== 1'b0)
          fail("reset_vin: fs pins not low in the input reset");
        #1.0;
        mark_input();
        vin_rst_n = 1;
        sample_release_edge();
      end
    join
    if (!release_edge_valid)
      fail("reset_vin: no input word at the first vin_clk edge after the release");
    ring_flush();
    expect_register(REG_COEF_DATA0, 32'hFFFF_FFFF, 32'h1357_9BDF, "reset_vin write ending at the release");
    expect_status_bit(STATUS_INPUT_LOST, 0, "reset_vin input reset with vin_clk running");
    expect_status_bit(STATUS_PICTURE_RUNNING, 1, "reset_vin input reset with vin_clk running");

    while (!(!store_busy))
      @(posedge poll_tick);
    expect_dropped_after_release("reset_vin", 0, 2);
    write_register(REG_INPUT_DROPPED, 32'h0);
    for (int i = 0; i < setup_count; i++) begin
      logic [7:0] address;
      address = setup_words[2 * i][7:0];
      if (address >= REG_H_STEP && address <= REG_OUT_V)
        expect_register(address, 32'hFFFF_FFFF, shadow[address], "reset_vin configuration kept");
    end
    wait_compared(1, 20);
    expect_counter(REG_ELASTIC_UNDERRUN, 0, 0, "reset_vin field cut after its picture rows");

    // The input reset falls again between the two rises that see the request for field 1. The
    // frame store takes it and sends the field, while a strict frame store would see none.
    load_case("slope_f1");
    armed_compare = 1;
    raised = raised_requests;
    strict = strict_requests;
    fork
      cut_next_request(1);
      begin
        while (!({fs_drop, fs_repeat} == 2'b11))
          @(fs_drop or fs_repeat);
        ring_access(OP_WRITE, REG_COEF_DATA0, 32'h0F1E_2D3C);
        ring_flush();
      end
    join
    expect_register(REG_COEF_DATA0, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "reset_vin write across the second input reset");
    wait_compared(2, 300);
    if (raised_requests != raised + 1 || strict_requests != strict)
      fail($sformatf("reset_vin: %0d field requests raised and %0d taken by a strict frame store, expected 1 and 0",
                     raised_requests - raised, strict_requests - strict));
    note("reset_vin: input reset between the rises of the field request, taken by the frame store and not by a strict one");
    expect_counter(REG_DROP_REQUESTS, 0, 0, "reset_vin drop requests");
    expect_counter(REG_REPEAT_REQUESTS, 0, 0, "reset_vin repeat requests");
    check_no_loss("reset_vin restart");
    ring_read(REG_ELASTIC_UNDERRUN, underrun);
    if (underrun[15:0] != 0)
      fail($sformatf("reset_vin: %0d underruns in the field after the release", underrun[15:0]));
    check_edge_order();
  endtask

  // Line 283 (F = 1) lies above line 21 in 525, and line 23 (F = 0) above line 336 in 625.
  task automatic check_edge_order();
    int   upper;
    int   frame [0:575];
    int   rows;
    upper = standard ? 0 : 1;
    rows = 2 * expect_lines;
    for (int w = 0; w < expect_lines; w++) begin
      if (!edge_seen[upper][w] || !edge_seen[!upper][w]) begin
        fail($sformatf("field order: window line %0d not compared in both fields", w));
        return;
      end
      frame[2 * w] = edge_position[upper][w];
      frame[2 * w + 1] = edge_position[!upper][w];
    end
    for (int r = 0; r + 1 < rows; r++) begin
      if (frame[r + 1] <= frame[r])
        fail($sformatf("field order: edge at pixel %0d on frame line %0d and %0d on frame line %0d", frame[r], r, frame[r + 1], r + 1));
    end
    note($sformatf("field order: edge from pixel %0d to %0d over %0d frame lines", frame[0], frame[rows - 1], rows));
  endtask

  // RESET OF THE RING DOMAIN
  // ring_rst_n is low around edge k of a write frame (E0 to E47 carry the command, E48 samples
  // ring_frame low). A write is lost up to k = 49 and applied from k = 50, half a period after
  // the edge that follows the frame end. The reset changes 1 ns after a falling edge of
  // ring_clk, not on it, so that its order against that edge is not left to the simulator.
  task automatic ring_write_with_reset(input logic [7:0] address, input logic [31:0] data, input int reset_cycle);
    logic [47:0] command;
    command = {OP_WRITE, 6'd0, address, data};
    @(negedge ring_clk);
    ring_frame = 1;
    for (int i = 0; i < 64; i++) begin
      if (i == reset_cycle) begin
        #1.0;
        ring_rst_n = 0;
      end
      if (i < 48)
        ring_din = command[47 - i];
      @(negedge ring_clk);
      if (i == reset_cycle) begin
        if (ring_dout !== 1'b0)
          fail("reset_ring: ring_dout not 0 in the ring reset");
        #1.0;
        ring_rst_n = 1;
      end
      if (i == 47) begin
        ring_frame = 0;
        ring_din = 0;
      end
    end
    repeat (15) @(negedge ring_clk);
    ring_frames++;
    pending_valid = 1;
    pending_op = OP_NONE;
  endtask

  task automatic run_reset_ring();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          first_applied;
    store_mode = 1;
    default_policy = POLICY_BLACK;
    armed_compare = 1;
    start_case("sd", -1);

    // Every ring reset falls while the field for the compared picture arrives or is shown.
    write_register(REG_COEF_DATA0, 32'h0055_AA55);
    ring_flush();
    old_value = 32'h0055_AA55;

    // Frames starting 1 to 5 edges after a release
    for (int edges = 1; edges <= 5; edges++) begin
      new_value = ~old_value ^ (32'(edges) << 20);
      ring_write_after_reset(REG_COEF_DATA0, new_value, edges, old_value);
      ring_read(REG_COEF_DATA0, value);
      old_value = value;
    end

    // Resets in the half period after the edge that follows the frame end
    first_applied = -1;
    for (int cycles = 0; cycles <= 6; cycles++) begin
      new_value = ~old_value ^ (32'(cycles) << 12);
      ring_write_reset_after_end(REG_COEF_DATA0, new_value, cycles);
      ring_read(REG_COEF_DATA0, value);
      if (value != old_value && value != new_value)
        fail($sformatf("reset_ring: reset %0d core cycles after the edge after the frame end left COEF_DATA0 %08h (old %08h, written %08h)",
                       cycles, value, old_value, new_value));
      if (value == new_value && first_applied < 0)
        first_applied = cycles;
      old_value = value;
    end
    note($sformatf("reset_ring: a write is kept from a reset %0d core cycles after the edge that follows its frame end", first_applied));

    // Resets inside write frames
    for (int k = 0; k < 64; k++) begin
      new_value = ~old_value ^ (32'(k) << 4);
      ring_write_with_reset(REG_COEF_DATA0, new_value, k);
      ring_read(REG_COEF_DATA0, value);
      if (value != old_value && value != new_value)
        fail($sformatf("reset_ring: reset at edge %0d of a write left COEF_DATA0 %08h (old %08h, written %08h)", k, value, old_value, new_value));
      else if (k <= 49 && value != old_value)
        fail($sformatf("reset_ring: reset at edge %0d, before the edge after the frame end, still applied the write", k));
      else if (k >= 50 && value != new_value)
        fail($sformatf("reset_ring: reset at edge %0d, half a period after the edge after the frame end, lost the write", k));
      old_value = value;
    end

    note($sformatf("reset_ring: ring resets ended on output line %0d", u_vout.current_line));
    if (u_vout.current_line <= window_first(0))
      fail("reset_ring: the ring resets ended before the picture was shown");
    wait_compared(1, 60);
    check_no_loss("reset_ring");
    check_picture_status("reset_ring");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, 0, "reset_ring");
    expect_counter(REG_DROP_REQUESTS, 0, 0, "reset_ring");
    expect_counter(REG_REPEAT_REQUESTS, 0, 0, "reset_ring");
    foreach (shadow[a]) begin
      if (a == REG_CONTROL || (a >= REG_H_STEP && a <= REG_LOCK_WINDOW))
        expect_register(8'(a), 32'hFFFF_FFFF, shadow[a], "reset_ring other registers");
    end
    write_register(REG_OUT_H, 32'h0000_02C0);
    expect_register(REG_OUT_H, 32'hFFFF_FFFF, 32'h0000_02C0, "reset_ring write after the resets");
  endtask

  // The reset falls 1 ns after the given number of core_clk rises past the edge that follows the
  // frame end, inside the half period in which the write may be applied or not.
  task automatic ring_write_reset_after_end(input logic [7:0] address, input logic [31:0] data, input int cycles);
    logic [47:0] response;
    fork
      ring_shift({OP_WRITE, 6'd0, address, data}, response);
      begin
        wait (ring_frame);
        wait (!ring_frame);
        repeat (2) @(posedge ring_clk);
        repeat (cycles) @(posedge core_clk);
        #1.0;
        ring_rst_n = 0;
        @(negedge ring_clk);
        @(negedge ring_clk);
        #1.0;
        ring_rst_n = 1;
      end
    join
    pending_valid = 1;
    pending_op = OP_NONE;
  endtask

  // The release falls 1 ns after a falling edge of ring_clk, and the write frame is first sampled
  // high at the given rising edge after it. Up to the third edge the frame may be ignored whole,
  // and later it must be taken. The frame itself shifts out the first response, 00.
  task automatic ring_write_after_reset(input logic [7:0] address, input logic [31:0] data, input int edges, input logic [31:0] previous);
    logic [47:0] command;
    logic [47:0] response;
    logic [31:0] value;
    logic        taken;
    command = {OP_WRITE, 6'd0, address, data};
    @(negedge ring_clk);
    #1.0;
    ring_rst_n = 0;
    repeat (3) @(negedge ring_clk);
    if (ring_dout !== 1'b0)
      fail("reset_ring: ring_dout not 0 in the ring reset");
    #1.0;
    ring_rst_n = 1;
    repeat (edges - 1) @(negedge ring_clk);
    ring_frame = 1;
    for (int i = 0; i < 48; i++) begin
      ring_din = command[47 - i];
      @(negedge ring_clk);
      response[47 - i] = ring_dout;
    end
    ring_frame = 0;
    ring_din = 0;
    repeat (15) @(negedge ring_clk);
    ring_frames++;
    if (response[47:46] != RESPONSE_NONE)
      fail($sformatf("reset_ring: frame at edge %0d after the release shifted out %012h, expected status 00", edges, response));

    pending_valid = 0;
    ring_flush();
    response = last_response;
    ring_read(address, value);
    taken = (response[47:46] == RESPONSE_DONE);
    if (taken)
      note($sformatf("reset_ring: frame at edge %0d after the release taken", edges));
    else
      note($sformatf("reset_ring: frame at edge %0d after the release ignored", edges));
    if (taken && (response[39:32] != address || response[31:0] != data || value != data))
      fail($sformatf("reset_ring: frame at edge %0d after the release answered %012h and left %02h at %08h, written %08h", edges, response, address, value, data));
    if (!taken && (response[47:46] != RESPONSE_NONE || value != previous))
      fail($sformatf("reset_ring: frame at edge %0d after the release answered %012h and left %02h at %08h, expected ignored whole (%08h)",
                     edges, response, address, value, previous));
    if (!taken && edges > 3)
      fail($sformatf("reset_ring: frame at edge %0d after the release was ignored, expected taken after the third edge", edges));
  endtask

  // The release falls 1 ns after a falling edge of ring_clk, and the write frame is first sampled
  // low at the given rising edge after it. A command whose frame ends within 3 ring_clk cycles of
  // the release may be refused with no effect, and later ones are done.
  task automatic core_reset_before_write(input int edges);
    logic [31:0] data;
    logic [31:0] value;
    logic [47:0] response;
    data = 32'h00C0_0000 | 32'(edges);
    monitor_enable = 0;
    spi_enable = 0;
    @(negedge ring_clk);
    #1.0;
    core_rst_n = 0;
    resync_count++;
    #1.0;
    check_core_reset_pins();

    ring_allow_refusal = 1;
    fork
      ring_access(OP_WRITE, REG_H_OFFSET, data);
      begin
        wait (ring_frame);
        repeat (49 - edges) @(negedge ring_clk);
        #1.0;
        check_core_reset_pins();
        core_rst_n = 1;
        monitor_enable = 1;
        spi_enable = 1;
      end
    join
    shadow_reset();
    ring_flush();
    response = last_response;
    ring_allow_refusal = 0;
    ring_read(REG_H_OFFSET, value);
    note($sformatf("reset_core: write ending %0d edges after the release answered %0d", edges, response[47:46]));
    if (response[47:46] == RESPONSE_DONE) begin
      if (response[39:0] != {REG_H_OFFSET, data} || value != data)
        fail($sformatf("reset_core: write ending %0d edges after the release answered %012h and left H_OFFSET %08h, written %08h",
                       edges, response, value, data));
    end else if (response[47:46] == RESPONSE_REFUSED) begin
      if (response[39:0] != {REG_H_OFFSET, 32'h0} || value != 0)
        fail($sformatf("reset_core: write ending %0d edges after the release answered %012h and left H_OFFSET %08h, expected refused with no effect",
                       edges, response, value));
      if (edges > 3)
        fail($sformatf("reset_core: write ending %0d edges after the release refused, expected done after 3 cycles", edges));
    end else begin
      fail($sformatf("reset_core: write ending %0d edges after the release answered %012h", edges, response));
    end
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      REG_ID:          return 32'hCA57_0100;
      REG_CONTROL:     return 32'h0000_0030;
      REG_H_STEP:      return 32'h0001_0000;
      REG_V_STEP:      return 32'h0001_0000;
      REG_OUT_H:       return 32'h0000_02D0;
      REG_OUT_V:       return 32'h0000_00F3;
      REG_REF_LEVEL:   return 32'h0000_0080;
      REG_PLL_GAIN:    return 32'h0001_0010;
      REG_DAC_CENTER:  return 32'h0000_8000;
      REG_LOCK_WINDOW: return 32'h0000_0020;
      default:         return 32'h0;
    endcase
  endfunction

  // COEFFICIENT LOAD WITH THE PICTURE RUNNING
  // The case loads a first coefficient set with the picture stopped. Its picture starts 26 rows
  // into the field, and FS_LEAD 15 with out_top 12 ask for the field early enough for that, so
  // the scaler reads the first set for about 20 rows that no picture line uses. The second set,
  // the words of every phase that the picture uses, is written while those rows go through and
  // the picture runs (from the first window line), and the picture must then show the second
  // set alone.
  task automatic run_coef_live();
    int          first_run;
    int          first_used_row;
    int          busy_seen;
    logic [31:0] status;
    load_case("coef_live");
    first_run = setup_index(REG_CONTROL, 0);
    if (first_run < 0 || first_run == setup_count - 1)
      fail("coef_live: setup.hex holds no second coefficient load");
    store_mode = 1;
    armed_compare = 1;
    start_case("", first_run + 1);
    first_used_row = int'(shadow[REG_V_OFFSET0][23:16]) - 1;
    while (!(store_busy && store_row >= 4 && u_vout.current_line > window_first(0)))
      @(posedge poll_tick);

    busy_seen = 0;
    for (int i = first_run + 1; i < setup_count; i++) begin
      write_register(setup_words[2 * i][7:0], setup_words[2 * i + 1]);
      if (setup_words[2 * i] == REG_COEF_WRITE) begin
        read_status(status);
        if (status[STATUS_COEF_BUSY])
          busy_seen++;
        if (!status[STATUS_PICTURE_RUNNING] && i < setup_count - 3)
          fail($sformatf("coef_live: picture not running during the load (STATUS %08h)", status));
      end
    end
    ring_flush();
    note($sformatf("coef_live: second set written while input rows up to %0d arrived, coef_busy seen in %0d status reads",
                   store_row - 1, busy_seen));
    if (store_row - 1 >= first_used_row)
      fail($sformatf("coef_live: the load ended at input row %0d, not before row %0d that the picture uses", store_row - 1, first_used_row));
    wait_compared(1, 60);
    check_no_loss("coef_live");
    check_picture_status("coef_live");
    expect_status_bit(STATUS_COEF_BUSY, 0, "coef_live after the load");
  endtask

  // MEMORY BIST
  // The first field request is answered with a flat field of two rows. BIST is started between
  // them, after the field start and before the first window line, where the picture is not yet
  // running. It waits for the scaler pipeline to be quiet while the second row arrives, and that
  // row's pixels are dropped and counted. FS_LEAD 15 moves that request to line 6, so BIST and
  // the reload end before line 18, where FS_LEAD 3 of the reload asks for field 0 again. The
  // picture is then back at the first window line of the same output field.
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] dropped;
    int          requests;
    logic        busy_seen;
    logic        store_done;
    store_mode = 0;
    default_policy = POLICY_BLACK;
    start_case("sd", -1);

    // The flat field's two rows end the field early, and the picture lines below them are then
    // made at once. Four lines fit the elastic slots, so nothing overruns before the restart.
    write_register(REG_OUT_V, 32'h0000_0004);
    write_register(REG_CONTROL, shadow[REG_CONTROL] | 32'h0000_00F0);
    ring_flush();
    build_flat_field(0, 2, 1);
    while (!(field_requests >= 1))
      @(posedge poll_tick);
    fork
      send_field(0, 0);
    join_none
    wait_store_burst(1, 728);
    read_status(status);
    note($sformatf("bist: start between the rows of the first field, STATUS %08h", status));
    requests = field_requests;
    write_register(REG_BIST_CONTROL, 32'h1);
    ring_flush();
    mark_input();
    busy_seen = 0;
    do begin
      store_done = !store_busy;
      read_status(status);
      if (status[STATUS_BIST_BUSY])
        busy_seen = 1;
    end while (!status[STATUS_BIST_DONE] && u_vout.current_line < window_first(0) + 20);
    note($sformatf("bist: done on output line %0d", u_vout.current_line));
    if (!status[STATUS_BIST_DONE])
      fail($sformatf("bist: not done 20 lines after the first window line (STATUS %08h)", status));
    if (!busy_seen)
      fail("bist: bist_busy never seen");
    if (!store_done)
      fail("bist: BIST done before the end of the field sent while it was pending");
    if (status[STATUS_BIST_FAIL] || !status[STATUS_COEF_INVALID] || status[STATUS_PICTURE_RUNNING] || status[STATUS_BIST_BUSY])
      fail($sformatf("bist: STATUS %08h after BIST, expected done, no fail, coef_invalid and picture stopped", status));
    if (field_requests != requests)
      fail("bist: field request while BIST was under way");
    ring_read(REG_BIST_RESULT, result);
    if (result[10:0] != 0)
      fail($sformatf("bist: BIST_RESULT %08h", result));
    while (!(!store_busy))
      @(posedge poll_tick);
    ring_read(REG_INPUT_DROPPED, dropped);
    note($sformatf("bist: INPUT_DROPPED %0d, %0d pixels sent while BIST was pending", dropped[15:0], mark_pixels));
    if (longint'(dropped[15:0]) != mark_pixels)
      fail($sformatf("bist: INPUT_DROPPED reads %0d, expected the %0d pixels sent while BIST was pending", dropped[15:0], mark_pixels));
    write_register(REG_INPUT_DROPPED, 32'h0);
    write_register(REG_COEF_WRITE, 32'h1);
    ring_flush();
    expect_status_bit(STATUS_COEF_INVALID, 1, "bist before the reload");

    load_case("sd");
    apply_setup(0, setup_count);
    other_skip = other_field_skip();
    compare_any_field = other_skip >= 0;
    store_mode = compare_any_field ? 2 : 1;
    armed_compare = 1;
    wait_compared(1, 300);
    check_no_loss("bist restart");
    check_picture_status("bist restart");
    expect_status_bit(STATUS_BIST_DONE, 1, "bist_done after the reload");
  endtask

  // FIELD REQUESTS
  localparam logic [9:0] FLAT_Y = 10'h1D0;
  localparam logic [9:0] FLAT_CB = 10'h150;
  localparam logic [9:0] FLAT_CR = 10'h2A0;

  function automatic logic [9:0] trs_code(input logic f, input logic v, input logic h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  task automatic add_trs(inout int count, input logic f, input logic v, input logic h, input logic slot);
    logic [9:0] code;
    code = trs_code(f, v, h);
    input_words[count++] = {slot, 10'h3FF, 10'h3FF};
    input_words[count++] = {1'b0, 10'h000, 10'h000};
    input_words[count++] = {1'b0, 10'h000, 10'h000};
    input_words[count++] = {1'b0, code, code};
  endtask

  // A flat grey field of SD lines, paced at the SD line rate, with or without the closing line.
  task automatic build_flat_field(input logic f, input int rows, input logic closed = 0);
    int count;
    count = 0;
    add_trs(count, f, 1, 1, 1);
    add_trs(count, f, 1, 0, 0);
    for (int r = 0; r < rows; r++) begin
      add_trs(count, f, 0, 1, 1);
      add_trs(count, f, 0, 0, 0);
      for (int x = 0; x < 720; x++)
        input_words[count++] = {1'b0, FLAT_Y, (x % 2 == 0) ? FLAT_CB : FLAT_CR};
    end
    if (closed) begin
      add_trs(count, f, 1, 1, 1);
      add_trs(count, f, 1, 0, 0);
    end
    input_count = count;
    case_pace = input_pacing(32'h0001_0000);
    case_name = "flat";
  endtask

  // FS_LEAD 2 and out_top 1 put the request on line 20 and the first picture line on line 22. A
  // field sent before the request regains the input, since no repeat is raised while it is lost,
  // and is discarded without a request. A row of the other parity follows it without a V = 1 line
  // and within the idle timeout, so the first field is still open when the next one starts, and
  // LINE_OVERRUN counts one for its picture lines still due. An input reset cuts the request pulse
  // before the first vin_clk rise that would see it, so neither the frame store nor a strict one
  // takes it, and the chip goes on as for a request that is not answered. It stays unanswered
  // until after line 22. The request is then answered late with a field of the wrong parity,
  // which gives a drop and a black field. The words of no discarded field are counted as dropped.
  // The request lines of both parities at FS_LEAD 3 are checked in every other run.
  // A repeat is raised only at a later field request, and only if no field has started by then.
  // Moving out_top down gives field 0 a second request a few lines on, which must come without a
  // repeat, because the late field has started since the first picture line was read.
  task automatic run_fields();
    int          drops;
    int          repeats;
    logic [31:0] status;
    start_case("");
    standard = 0;
    build_flat_field(1, 2);
    write_register(REG_OUT_V, 32'h0001_00F3);
    write_register(REG_STATUS_CLEAR, 32'h10);
    write_register(REG_CONTROL, 32'h21);
    ring_flush();
    store_mode = 0;
    default_policy = POLICY_BLACK;
    send_field(0, 0);

    // One row of the other parity without the opening V = 1 line starts its field by F alone.
    build_flat_field(0, 1, 1);
    input_count -= 8;
    for (int i = 0; i < input_count; i++)
      input_words[i] = input_words[i + 8];
    send_field(0, 0);
    read_status(status);
    if (status[STATUS_INPUT_LOST] || u_vout.current_line >= request_line_of(0) || field_requests != 0)
      fail($sformatf("fields: input not regained before the first request (STATUS %08h, line %0d)", status, u_vout.current_line));
    expect_counter(REG_LINE_OVERRUN, 1, 1, "fields overrun of a field cut by the next field start");

    cut_next_request(0);
    while (!(raised_requests >= 1))
      @(posedge poll_tick);
    if (field_requests != 0 || strict_requests != 0)
      fail($sformatf("fields: a field request cut before its first vin_clk rise was taken (%0d, strict %0d)", field_requests, strict_requests));
    if (drop_pulses != 0 || repeat_pulses != 0)
      fail($sformatf("fields: %0d drop and %0d repeat pulses for a field sent without a request", drop_pulses, repeat_pulses));
    drops = drop_pulses;
    repeats = repeat_pulses;
    if (request_line != window_first(0) + 1 - 2)
      fail($sformatf("fields: request for field 0 on line %0d with FS_LEAD 2 and out_top 1, expected line %0d", request_line, window_first(0) + 1 - 2));
    wait_line(window_first(0) + 2);
    if (repeat_pulses != repeats || drop_pulses != drops)
      fail($sformatf("fields: %0d repeat and %0d drop pulses after the first picture line of an unanswered request, expected none",
                     repeat_pulses - repeats, drop_pulses - drops));

    drops = drop_pulses;
    repeats = repeat_pulses;
    build_flat_field(1, 6);
    send_field(0, 0);
    wait_line(window_first(0) + 12);
    if (drop_pulses - drops != 1 || repeat_pulses != repeats)
      fail($sformatf("fields: %0d drop and %0d repeat pulses for a field of the wrong parity, expected 1 and 0",
                     drop_pulses - drops, repeat_pulses - repeats));
    check_second_request();
    expect_counter(REG_REPEAT_REQUESTS, repeat_pulses, repeat_pulses, "fields repeat requests against fs_repeat pulses");
    expect_counter(REG_DROP_REQUESTS, drop_pulses, drop_pulses, "fields drop requests against fs_drop pulses");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, 0, "fields underrun in a field without a matching input field");
    expect_counter(REG_ELASTIC_OVERRUN, 0, 0, "fields");
    expect_counter(REG_INPUT_DROPPED, 0, 0, "fields words of the fields discarded without a request and for their parity");
  endtask

  // GENLOCK
  // The loop's arithmetic is checked first on edges that the bench places itself. The loop then
  // runs with dac_invert = 1 against a VCXO whose frequency rises with the word, so it
  // locks only if the DAC receives the complement. The reference starts 45 lines before its
  // frame start, so that the first field start after lock is that of line 4. The output raster
  // is checked once the bench's monitor has found its place again, at line 20. At the pins, the
  // vout_clk rise that samples the XYZ word of each EAV leads the reference 0H by 28.5 words,
  // within the lock window.
  task automatic run_lock();
    int          lines_taken;
    int          checked;
    logic [31:0] dac;
    logic [31:0] phase;
    real         offset;
    int          serial;
    int          words;
    int          lines;
    real         lead_ns;
    real         window_ns;
    start_case("");
    check_reference_edges();
    allow_jump = 1;
    vcxo_rising = 1;
    start_reference(485);
    write_register(REG_PLL_GAIN, 32'h0001_00FF);
    write_register(REG_CONTROL, 32'h138);
    ring_flush();
    wait_locked(40, lines_taken);
    if (lines_taken < 0)
      fail("lock: reference not locked within 40 lines");
    note($sformatf("lock: ref_locked after %0d lines, SPI words %0d, DAC %04h", lines_taken, u_dac.word_count, u_dac.word));
    if (u_dac.word_count < 16)
      fail($sformatf("lock: only %0d SPI words", u_dac.word_count));

    while (!(u_reference.line_seen == 21))
      @(posedge poll_tick);
    allow_jump = 0;
    if (!u_vout.anchored)
      fail("lock: output raster lost its line structure after the realignment");
    note($sformatf("lock: raster realigned %0d times", u_vout.jump_count));
    checked = 0;
    words = u_dac.word_count;
    lines = u_vout.eav_total;
    serial = u_reference.line_serial;
    lead_ns = 28.5 * 1000.0 / 27.0;
    window_ns = real'(shadow[REG_LOCK_WINDOW][15:0]) / 64.0 * 1000.0 / 27.0;
    while (checked < 12) begin
      while (!(u_reference.line_serial != serial))
        @(posedge poll_tick);
      serial = u_reference.line_serial;
      offset = u_reference.line_time_seen - u_vout.eav_time;
      if (u_vout.current_line != u_reference.line_seen)
        fail($sformatf("lock: reference line %0d met output line %0d", u_reference.line_seen, u_vout.current_line));
      else if (offset < lead_ns - window_ns || offset > lead_ns + window_ns)
        fail($sformatf("lock: output EAV of line %0d leads the reference 0H by %0.1f ns, expected %0.1f to %0.1f",
                       u_reference.line_seen, offset, lead_ns - window_ns, lead_ns + window_ns));
      checked++;
    end
    if ((u_dac.word_count - words) - (u_vout.eav_total - lines) > 1 || (u_vout.eav_total - lines) - (u_dac.word_count - words) > 1)
      fail($sformatf("lock: %0d SPI words in %0d lines", u_dac.word_count - words, u_vout.eav_total - lines));
    expect_status_bit(STATUS_REF_LOCKED, 1, "lock after the vertical interval");
    ring_read(REG_DAC_WORD, dac);
    note($sformatf("lock: DAC_WORD %04h, last SPI word %04h", dac[15:0], u_dac.word));
    ring_read(REG_PHASE_ERROR, phase);
    if (int'($signed(phase[15:0])) > int'(shadow[REG_LOCK_WINDOW][15:0]) || int'($signed(phase[15:0])) < -int'(shadow[REG_LOCK_WINDOW][15:0]))
      fail($sformatf("lock: PHASE_ERROR %0d outside the lock window of %0d", $signed(phase[15:0]), shadow[REG_LOCK_WINDOW][15:0]));
    check_lock_loss();
  endtask

  // LOSS OF LOCK
  // Runs of three and then four line-sync pulses are delayed by about 2 us, far outside a window
  // of 8 samples, with the loop gains at 0 so that the VCXO holds its frequency meanwhile. One
  // edge inside separates the runs. ref_locked stays set after three edges outside and falls
  // with the fourth. The delays are 54 and 55 samples, so that the outside edges come both an
  // even and an odd number of samples after the last edge inside. With the gains back,
  // ref_locked returns at the 16th edge inside.
  task automatic wait_reference_line(input realtime offset_ns);
    int serial;
    serial = u_reference.line_serial;
    while (!(u_reference.line_serial != serial))
      @(posedge poll_tick);
    while (!($realtime >= u_reference.line_time_seen + offset_ns))
      @(posedge poll_tick);
  endtask

  // The delay starts and ends 10 us or more after a 0H, past that line's sync pulse.
  task automatic delay_reference(input int delay_ns, input int pulses);
    wait_reference_line(10000.0);
    reference_delay_ns = delay_ns;
    repeat (pulses)
      wait_reference_line(12000.0);
  endtask

  task automatic check_lock_loss();
    logic [31:0] phase;
    write_register(REG_LOCK_WINDOW, 32'h200);
    write_register(REG_PLL_GAIN, 32'h0);
    ring_flush();
    expect_status_bit(STATUS_REF_LOCKED, 1, "lock with a window of 8 samples and no loop gain");

    delay_reference(2000, 3);
    reference_delay_ns = 0;
    expect_status_bit(STATUS_REF_LOCKED, 1, "lock after three line edges outside");
    delay_reference(2037, 3);
    expect_status_bit(STATUS_REF_LOCKED, 1, "lock after an edge inside and three outside");
    wait_reference_line(12000.0);
    reference_delay_ns = 0;
    expect_status_bit(STATUS_REF_LOCKED, 0, "lock after four line edges outside");

    // Return of lock
    write_register(REG_PLL_GAIN, 32'h0001_00FF);
    ring_flush();
    repeat (15)
      wait_reference_line(12000.0);
    expect_status_bit(STATUS_REF_LOCKED, 0, "lock after 15 line edges inside");
    wait_reference_line(12000.0);
    expect_status_bit(STATUS_REF_LOCKED, 1, "lock after 16 line edges inside");
    ring_read(REG_PHASE_ERROR, phase);
    note($sformatf("lock: locked again, PHASE_ERROR %0d", $signed(phase[15:0])));
  endtask

  // STEP LIMITS AND REGISTER MAP
  // A rejected step write still reports done, and its echo is not checked.
  task automatic step_write(input logic [7:0] address, input logic [31:0] data);
    ring_access(OP_WRITE, address, data);
    pending_echo = 0;
    ring_flush();
  endtask

  task automatic run_illegal_step();
    logic [31:0] status;
    int          words;
    start_case("");
    foreach (shadow[a]) begin
      if (a <= REG_LOCK_WINDOW)
        expect_register(8'(a), 32'hFFFF_FFFF, reset_value(8'(a)), "register after reset");
    end
    expect_register(REG_STATUS, 32'hFFFF_FDFF, 32'h11, "STATUS after reset");
    expect_register(REG_STATUS_CLEAR, 32'hFFFF_FFFF, 0, "write-only STATUS_CLEAR");
    expect_register(REG_COEF_WRITE, 32'hFFFF_FFFF, 0, "write-only COEF_WRITE");
    expect_register(REG_BIST_CONTROL, 32'hFFFF_FFFF, 0, "write-only BIST_CONTROL");
    write_register(REG_ID, 32'h0);
    ring_flush();
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'hCA57_0100, "read-only ID after a write");
    write_register(REG_CONTROL, 32'hFFFF_FF00);
    ring_flush();
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h100, "CONTROL bits not listed");

    // With dac_invert = 1 and pll_enable = 0, DAC_WORD reads DAC_CENTER and the DAC receives its
    // complement, which the DAC word check above follows.
    write_register(REG_DAC_CENTER, 32'hFFFF_1234);
    ring_flush();
    expect_register(REG_DAC_CENTER, 32'hFFFF_FFFF, 32'h1234, "DAC_CENTER bits not listed");
    words = u_dac.word_count;
    while (!(u_dac.word_count >= words + 2))
      @(posedge poll_tick);
    expect_register(REG_DAC_WORD, 32'hFFFF_FFFF, 32'h1234, "DAC_WORD with pll_enable = 0 and dac_invert = 1");
    if (u_dac.word != 16'hEDCB)
      fail($sformatf("SPI word %04h with DAC_CENTER 1234 and dac_invert = 1, expected EDCB", u_dac.word));
    write_register(REG_CONTROL, 32'h30);
    write_register(REG_DAC_CENTER, 32'h8000);
    expect_register(8'h30, 32'hFFFF_FFFF, 0, "unmapped address");
    write_register(8'h30, 32'h1234_5678);
    ring_flush();
    expect_register(8'h30, 32'hFFFF_FFFF, 0, "unmapped address after a write");

    write_register(REG_H_STEP, 32'h0002_0000);
    write_register(REG_V_STEP, 32'h0001_8000);
    ring_flush();
    expect_status_bit(STATUS_H_STEP_ERROR, 0, "legal steps");
    expect_status_bit(STATUS_V_STEP_ERROR, 0, "legal steps");

    step_write(REG_H_STEP, 32'h0003_0001);
    expect_register(REG_H_STEP, 32'hFFFF_FFFF, 32'h0002_0000, "H_STEP after 0x030001");
    read_status(status);
    if (!status[STATUS_H_STEP_ERROR] || status[STATUS_V_STEP_ERROR])
      fail($sformatf("STATUS %08h after H_STEP 0x030001, expected h_step_error alone", status));

    step_write(REG_V_STEP, 32'h0002_71F7);
    expect_register(REG_V_STEP, 32'hFFFF_FFFF, 32'h0001_8000, "V_STEP after 0x0271F7");
    expect_status_bit(STATUS_V_STEP_ERROR, 1, "V_STEP 0x0271F7");

    write_register(REG_STATUS_CLEAR, 32'h4);
    ring_flush();
    read_status(status);
    if (status[STATUS_H_STEP_ERROR] || !status[STATUS_V_STEP_ERROR])
      fail($sformatf("STATUS %08h after clearing bit 2, expected v_step_error alone", status));
    write_register(REG_STATUS_CLEAR, 32'h8);
    ring_flush();
    read_status(status);
    if (status[STATUS_H_STEP_ERROR] || status[STATUS_V_STEP_ERROR])
      fail($sformatf("STATUS %08h after clearing bit 3", status));

    step_write(REG_H_STEP, 32'h0000_FFFF);
    expect_register(REG_H_STEP, 32'hFFFF_FFFF, 32'h0002_0000, "H_STEP after 0x00FFFF");
    expect_status_bit(STATUS_H_STEP_ERROR, 1, "H_STEP 0x00FFFF");
    step_write(REG_V_STEP, 32'h0000_FFFF);
    expect_register(REG_V_STEP, 32'hFFFF_FFFF, 32'h0001_8000, "V_STEP after 0x00FFFF");
    write_register(REG_STATUS_CLEAR, 32'hC);
    ring_flush();

    write_register(REG_H_STEP, 32'h0003_0000);
    write_register(REG_V_STEP, 32'h0002_71F6);
    ring_flush();
    expect_register(REG_H_STEP, 32'hFFFF_FFFF, 32'h0003_0000, "H_STEP 0x030000");
    expect_register(REG_V_STEP, 32'hFFFF_FFFF, 32'h0002_71F6, "V_STEP 0x0271F6");
    read_status(status);
    if (status[STATUS_H_STEP_ERROR] || status[STATUS_V_STEP_ERROR])
      fail($sformatf("STATUS %08h after the largest legal steps", status));
    write_register(REG_H_STEP, 32'h0001_0000);
    write_register(REG_V_STEP, 32'h0001_0000);
    ring_flush();
    expect_register(REG_H_STEP, 32'hFFFF_FFFF, 32'h0001_0000, "H_STEP 0x010000");
    expect_register(REG_V_STEP, 32'hFFFF_FFFF, 32'h0001_0000, "V_STEP 0x010000");
    expect_status_bit(STATUS_COEF_INVALID, 1, "coef_invalid after the core reset");
    write_register(REG_STATUS_CLEAR, 32'h10);
    ring_flush();
    expect_status_bit(STATUS_COEF_INVALID, 0, "coef_invalid after STATUS_CLEAR");
    check_line_cut();
    check_overrun();
    check_test_clocks();
    check_shift();
  endtask

  // Called at the start of a line, so the write is applied well before the next EAV, and the
  // request line is moved to the next line.
  task automatic check_second_request();
    int requests;
    int drops;
    int repeats;
    int line;
    requests = raised_requests;
    drops = drop_pulses;
    repeats = repeat_pulses;
    line = u_vout.current_line + 1;
    write_register(REG_OUT_V, {7'd0, 9'(line - window_first(0) + int'(shadow[REG_CONTROL][7:4])), 16'(243 - 32)});
    ring_flush();
    wait_line(line + 1);
    if (raised_requests != requests + 1)
      fail($sformatf("fields: %0d field requests after out_top moved the request line to line %0d, expected 1", raised_requests - requests, line));
    if (repeat_pulses != repeats || drop_pulses != drops)
      fail($sformatf("fields: %0d repeat and %0d drop pulses at a field request after a late field, expected none",
                     repeat_pulses - repeats, drop_pulses - drops));
  endtask

  // REFERENCE EDGE ARITHMETIC
  // Before the reference starts, the bench drives the ADC samples itself and the core clock does
  // not follow the DAC. Sample index 0 of line N is taken at the adc_clk rise 28.5 words after the
  // vout_clk rise that samples the XYZ word of the EAV beginning line N. Each pulse is one
  // line-sync pulse of 127 samples at the tip level in a line of its own, with its edge between
  // two chosen samples. PHASE_ERROR, DAC_WORD and the next word on the DAC must follow the loop's
  // arithmetic exactly, edge fraction included. The word latched at the pulse's own 0H has left
  // before the pulse ends, so the next word to arrive is the updated one.
  localparam int EDGE_LEVEL = 163;
  localparam int EDGE_KP = 43;
  localparam int EDGE_KI = 53;
  localparam int EDGE_CENTER = 16'h7A31;

  logic [9:0] edge_sample = 10'd240;

  task automatic send_sync_pulse(input int first_below, input int above, input int below);
    int edges;
    int index;
    @(u_vout.eav_total);
    edges = 0;
    index = -29;
    while (index < first_below + 127 + 8) begin
      @(posedge adc_clk);
      edges++;
      index = edges - 29;
      #8.0;
      if (index == first_below - 1)
        edge_sample = 10'(above);
      else if (index == first_below)
        edge_sample = 10'(below);
      else if (index > first_below && index < first_below + 127)
        edge_sample = 10'd16;
      else
        edge_sample = 10'd240;
    end
  endtask

  task automatic check_reference_edges();
    int          first_below [0:2] = '{100, 1500, 37};
    int          above [0:2] = '{213, 590, 186};
    int          below [0:2] = '{131, 95, 141};
    longint      integral;
    logic [31:0] data;
    edge_sample = 10'd240;
    force adc_data = edge_sample;
    write_register(REG_CONTROL, 32'h38);
    write_register(REG_REF_LEVEL, EDGE_LEVEL);
    write_register(REG_PLL_GAIN, (EDGE_KI << 16) | EDGE_KP);
    write_register(REG_DAC_CENTER, EDGE_CENTER);
    ring_flush();
    integral = 0;
    for (int n = 0; n < 3; n++) begin
      longint crossing;
      longint error;
      longint dac;
      int     words;
      crossing = 64 * (first_below[n] - 1) + (64 * (above[n] - EDGE_LEVEL)) / (above[n] - below[n]);
      error = (crossing < 54912) ? crossing : crossing - 109824;
      error = (error > 32767) ? 32767 : (error < -32768) ? -32768 : error;
      integral = integral + error * EDGE_KI;
      integral = (integral > 67108863) ? 67108863 : (integral < -67108864) ? -67108864 : integral;
      dac = EDGE_CENTER + ((error * EDGE_KP) >>> 6) + (integral >>> 10);
      dac = (dac > 65535) ? 65535 : (dac < 0) ? 0 : dac;

      send_sync_pulse(first_below[n], above[n], below[n]);
      ring_read(REG_PHASE_ERROR, data);
      if (data[15:0] !== 16'(error))
        fail($sformatf("lock edge %0d: PHASE_ERROR %0d, expected %0d (edge %0d)", n, $signed(data[15:0]), error, crossing));
      ring_read(REG_DAC_WORD, data);
      if (data[15:0] !== 16'(dac))
        fail($sformatf("lock edge %0d: DAC_WORD %0d, expected %0d", n, data[15:0], dac));
      words = u_dac.word_count;
      while (!(u_dac.word_count >= words + 1))
        @(posedge poll_tick);
      if (u_dac.word !== 16'(dac))
        fail($sformatf("lock edge %0d: DAC received %0d, expected %0d", n, u_dac.word, dac));
    end
    release adc_data;

    // Loop back at rest
    // DAC_CENTER takes the loop's last word before pll_enable falls, so that the DAC word does not
    // change when the loop is cleared. The reference then starts just after an EAV, as it does
    // straight after the reset.
    write_register(REG_DAC_CENTER, 32'(data[15:0]));
    write_register(REG_CONTROL, reset_value(REG_CONTROL));
    write_register(REG_DAC_CENTER, reset_value(REG_DAC_CENTER));
    write_register(REG_REF_LEVEL, reset_value(REG_REF_LEVEL));
    write_register(REG_PLL_GAIN, reset_value(REG_PLL_GAIN));
    ring_flush();
    @(u_vout.eav_total);
    @(posedge poll_tick);
  endtask

  // LINES CUT BY THE NEXT LINE
  // A picture that reaches 31 pixels past the end of each input line breaks the line-end rule, so
  // with vin_clk at the core clock and no pacing each line's first pixel cuts the line before.
  // The 2-pixel row is cut before its first output, so the rows on either side of it carry the
  // same line parity, and with the 26-pixel row after it the merge is left holding luma of one
  // line while chroma of the next arrives. The chip may lose output pixels of these lines, but
  // the scaler must go on, and the next field, sent with legal settings, is compared in full.
  // vin_clk is switched in phase with core_clk, which makes the cut points repeatable.
  task automatic check_line_cut();
    int rows [0:4] = '{600, 2, 26, 600, 600};
    int count;
    write_register(REG_H_STEP, 32'h0001_0000);
    write_register(REG_H_OFFSET, 32'h001F_0000);
    write_register(REG_OUT_H, 32'h0000_02D0);
    write_register(REG_OUT_V, 32'h0000_0004);
    write_register(REG_CONTROL, 32'h31);
    ring_flush();

    count = 0;
    add_trs(count, 0, 1, 1, 1);
    add_trs(count, 0, 1, 0, 0);
    for (int r = 0; r < 5; r++) begin
      add_trs(count, 0, 0, 1, 0);
      add_trs(count, 0, 0, 0, 0);
      for (int x = 0; x < rows[r]; x++)
        input_words[count++] = {1'b0, 10'(64 + (x * 7 + r * 131) % 800), 10'(64 + (x * 13 + r * 37) % 800)};
    end
    add_trs(count, 0, 1, 1, 0);
    add_trs(count, 0, 1, 0, 0);
    input_count = count;
    case_pace = 0;
    case_name = "line cut";

    do
      @(core_clk);
    while (vin_clk !== core_clk);
    vin_edges_per_half = 1;
    store_mode = 0;
    send_field(0, 0);
    repeat (64) @(posedge core_clk);
    vin_edges_per_half = 2;
  endtask

  // ELASTIC OVERRUN
  // The frame store sends nine SD rows without pacing straight after the request, so all eight
  // picture lines are due before window line 0 is read. Lines 4 to 7 find the four slots in use
  // and are dropped, each is missing when read and repeats the line before it (expect.hex holds
  // that), and one drop is raised for the field.
  task automatic check_overrun();
    load_case("overrun");
    if (case_pace != 0)
      fail("overrun: the case is paced");
    drop_pulses = 0;
    apply_setup(0, setup_count);
    store_mode = 1;
    armed_compare = 1;
    wait_compared(1, 60);
    while (!(!store_busy))
      @(posedge poll_tick);
    store_mode = 0;
    expect_counter(REG_ELASTIC_OVERRUN, 4, 4, "overrun lines dropped");
    expect_counter(REG_ELASTIC_UNDERRUN, 4, 4, "overrun lines missing when read");
    expect_counter(REG_DROP_REQUESTS, 1, 1, "overrun drop requests");
    expect_counter(REG_FIFO_OVERFLOW, 0, 0, "overrun");
    expect_counter(REG_LINE_OVERRUN, 0, 0, "overrun");
    expect_counter(REG_INPUT_DROPPED, 0, 0, "overrun");
    if (drop_pulses != 1)
      fail($sformatf("overrun: %0d fs_drop pulses, expected 1", drop_pulses));
  endtask

  // TEST-MODE CLOCKS
  // In capture (test_mode = 1, scan_en = 0) clk27 and spi_clk are taken from core_clk, so
  // adc_clk follows core_clk and vout_clk and dac_sclk its inverse. vout_data then carries the
  // scan chain ends, which only the netlist defines, so it is not judged.
  task automatic check_test_clocks();
    int errors;
    monitor_enable = 0;
    spi_enable = 0;
    @(negedge core_clk);
    test_mode = 1;
    repeat (4) @(posedge core_clk);
    errors = 0;
    for (int i = 0; i < 16; i++) begin
      @(posedge core_clk);
      #1.0;
      errors += (adc_clk !== 1'b1 || vout_clk !== 1'b0 || dac_sclk !== 1'b0);
      @(negedge core_clk);
      #1.0;
      errors += (adc_clk !== 1'b0 || vout_clk !== 1'b1 || dac_sclk !== 1'b1);
    end
    if (errors != 0)
      fail($sformatf("test mode: adc_clk, vout_clk or dac_sclk off core_clk at %0d of 32 half periods", errors));
    @(negedge core_clk);
    test_mode = 0;
  endtask

  // SHIFT MODE
  // The tester drives the three clocks at 25 MHz with test_mode and scan_en high and the resets
  // off. In operation the coefficient writes and the BIST start sent meanwhile would enable the
  // SRAMs, which the SRAM wrappers' assertions forbid in test mode. The responses are not read,
  // because in a netlist the ring node's flops are part of a chain.
  task automatic check_shift();
    logic [47:0] response;
    vin_judged = 0;
    @(negedge core_clk);
    test_mode = 1;
    scan_en = 1;
    tester_clocks = 1;
    repeat (4) @(posedge core_clk);
    for (int bank = 0; bank < 3; bank++) begin
      ring_shift({OP_WRITE, 6'd0, REG_COEF_ADDR, 32'(bank << 8)}, response);
      ring_shift({OP_WRITE, 6'd0, REG_COEF_DATA0, 32'h0123_4567}, response);
      ring_shift({OP_WRITE, 6'd0, REG_COEF_WRITE, 32'h1}, response);
    end
    ring_shift({OP_WRITE, 6'd0, REG_BIST_CONTROL, 32'h1}, response);
    repeat (20000) @(posedge core_clk);
    note($sformatf("shift: %0d core_clk cycles at 25 MHz", 20000));
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("reset_cycles=%d", reset_cycles))
      note($sformatf("reset held for %0d core cycles", reset_cycles));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ns = period_ns;
    case (test_name)
      "workload", "sd", "coef_live": vin_edges_per_half = 0;
      "rate":                        vin_edges_per_half = 1;
      default:                       vin_edges_per_half = 2;
    endcase
    if ($test$plusargs("vin_nominal") || $test$plusargs("ring_nominal"))
      vin_edges_per_half = 0;
    ring_own_timing = (test_name == "reset_ring") || $test$plusargs("ring_nominal");
    if (vin_edges_per_half != 0)
      vin_period_ns = core_period_ns * vin_edges_per_half;
    shadow_reset();
    note($sformatf("run %s, core_clk period %0.3f ns, vin_clk period %0.3f ns, ring_clk period %0.3f ns",
                   test_name, core_period_ns, vin_period_ns, ring_period_ns()));
    case (test_name)
      "bist", "reset_vin": watchdog_ns = 24.0e6;
      "lock":              watchdog_ns = 10.0e6;
      default:             watchdog_ns = 6.0e6;
    endcase
    if ($test$plusargs("ring_nominal"))
      watchdog_ns = 60.0e6;
    case (test_name)
      "workload":     run_workload();
      "rate":         run_rate();
      "sd":           run_sd();
      "idle":         run_idle();
      "reset_core":   run_reset_core();
      "reset_vin":    run_reset_vin();
      "reset_ring":   run_reset_ring();
      "coef_live":    run_coef_live();
      "bist":         run_bist();
      "fields":       run_fields();
      "lock":         run_lock();
      "illegal_step": run_illegal_step();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
