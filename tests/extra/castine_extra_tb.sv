`timescale 1ns/1ps

module castine_extra_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_OUT_V = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FIFO_OVERFLOW = 8'h12;
  localparam logic [7:0] REG_INPUT_DROPPED = 8'h13;
  localparam logic [7:0] REG_LINE_OVERRUN = 8'h14;
  localparam logic [7:0] REG_ELASTIC_OVERRUN = 8'h15;
  localparam logic [7:0] REG_ELASTIC_UNDERRUN = 8'h16;
  localparam logic [7:0] REG_DROP_REQUESTS = 8'h17;
  localparam logic [7:0] REG_REPEAT_REQUESTS = 8'h18;
  localparam logic [7:0] REG_PHASE_ERROR = 8'h19;
  localparam logic [7:0] REG_DAC_WORD = 8'h1A;
  localparam logic [7:0] REG_REF_LEVEL = 8'h09;
  localparam logic [7:0] REG_PLL_GAIN = 8'h0A;
  localparam logic [7:0] REG_DAC_CENTER = 8'h0B;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h28;
  localparam logic [7:0] REG_BIST_RESULT = 8'h29;

  localparam int INPUT_LOST = 0;
  localparam int REF_LOCKED = 1;
  localparam int COEF_INVALID = 4;
  localparam int BIST_BUSY = 5;
  localparam int BIST_DONE = 6;
  localparam int BIST_FAIL = 7;
  localparam int COEF_BUSY = 8;
  localparam int PICTURE_RUNNING = 10;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  localparam int MAX_FIELD_WORDS = 32768;
  localparam int MAX_EXPECT_LINES = 32;
  localparam int MAX_SETUP_WRITES = 2048;
  localparam real WORD_NS = 1000.0 / 27.0;

  // CHIP PORTS
  logic        core_clk = 0;
  logic        vin_clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n = 0;
  logic        vin_rst_n = 0;
  logic        ring_rst_n = 0;
  logic        vin_valid = 0;
  logic [19:0] vin_data = 0;
  logic        ring_frame = 0;
  logic        ring_din = 0;
  wire  [9:0]  adc_data;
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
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
  logic judging = 0;

  tb_vout_monitor u_vout (
    .vout_clk     (vout_clk),
    .vout_data    (vout_data),
    .standard     (standard),
    .enable       (judging),
    .allow_jump   (1'b0),
    .resync_count (0)
  );

  tb_spi_dac u_dac (
    .dac_sclk (dac_sclk),
    .dac_mosi (dac_mosi),
    .dac_cs_n (dac_cs_n),
    .enable   (judging)
  );

  // No reference: the slicer sees a flat blanking level, unless a run drives its own samples.
  wire  [9:0] reference_data;
  logic       own_samples = 0;
  logic [9:0] sample_data = 10'd240;

  tb_reference u_reference (
    .adc_clk    (adc_clk),
    .enable     (1'b0),
    .start_line (1),
    .delay_ns   (0),
    .adc_data   (reference_data)
  );

  assign adc_data = own_samples ? sample_data : reference_data;

  // RUN STATE
  string   test_name = "";
  int      error_count = 0;
  realtime watchdog_ns = 24.0e6;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %0d ns %s", $time, message);
  endtask

  task automatic note(input string message);
    $display("%0d ns %s", $time, message);
  endtask

  // CLOCKS
  // vin_clk and ring_clk toggle on every second core_clk edge (67.5 MHz), which costs the simulator
  // no time steps of their own. vin_clk stops low while vin_running is 0.
  real     core_half_ns = 3.7035;
  logic    vin_running = 1;
  longint  vin_cycles = 0;
  realtime vin_rise_time = 0;
  logic    poll_tick = 0;

  initial begin : clocks
    int edges;
    edges = 0;
    #0.5;
    forever begin
      if (core_half_ns == 3.7035)
        #3.7035;
      else
        #(core_half_ns);
      core_clk = !core_clk;
      edges++;
      if (edges % 2 == 0) begin
        ring_clk = !ring_clk;
        if (vin_running || vin_clk) begin
          vin_clk = !vin_clk;
          if (vin_clk) begin
            vin_cycles++;
            vin_rise_time = $realtime;
          end
        end
      end
      if (edges % 16 == 0)
        poll_tick = !poll_tick;
    end
  end

  task automatic wait_ns(input realtime delay);
    realtime finish;
    finish = $realtime + delay;
    while ($realtime < finish)
      @(posedge poll_tick);
  endtask

  // RING HOST
  // The response to each command comes back in the next frame.
  logic [1:0]  previous_op = OP_NONE;
  logic [7:0]  previous_address = 0;
  logic [31:0] previous_data = 0;

  task automatic ring_command(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] answer);
    logic [47:0] command;
    logic [47:0] response;
    command = {op, 6'd0, address, data};
    @(negedge ring_clk);
    ring_frame = 1;
    for (int i = 0; i < 48; i++) begin
      ring_din = command[47 - i];
      @(negedge ring_clk);
      response[47 - i] = ring_dout;
    end
    ring_frame = 0;
    ring_din = 0;
    repeat (16) @(negedge ring_clk);

    if (previous_op != OP_NONE) begin
      if (response[47:46] != 2'b01 || response[45:40] != 0 || response[39:32] != previous_address)
        fail($sformatf("ring response %012h to the command on %02h", response, previous_address));
      else if (previous_op == OP_WRITE && response[31:0] != previous_data)
        fail($sformatf("ring write of %02h echoed %08h, written %08h", previous_address, response[31:0], previous_data));
    end
    answer = response[31:0];
    previous_op = op;
    previous_address = address;
    previous_data = data;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] answer;
    ring_command(OP_WRITE, address, data, answer);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_command(OP_READ, address, 0, data);
    ring_command(OP_NONE, 0, 0, data);
  endtask

  task automatic expect_status(input int position, input logic value, input string what);
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    if (status[position] !== value)
      fail($sformatf("%s: STATUS %08h, bit %0d expected %0d", what, status, position, value));
  endtask

  task automatic expect_counter(input logic [7:0] address, input int value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== 32'(value))
      fail($sformatf("%s: register %02h reads %0d, expected %0d", what, address, data, value));
  endtask

  // CASE FILES
  // Each case holds both fields of a frame: inputF.hex fills output field F and expectF.hex holds
  // its first window lines.
  string       case_name = "";
  logic [31:0] params [0:15];
  logic [31:0] setup_words [0:2 * MAX_SETUP_WRITES - 1];
  logic [31:0] reload_words [0:2 * MAX_SETUP_WRITES - 1];
  logic [20:0] input_words [0:2 * MAX_FIELD_WORDS - 1];
  logic        pixel_word [0:2 * MAX_FIELD_WORDS - 1];
  logic [9:0]  expect_words [0:2 * MAX_EXPECT_LINES * 1440 - 1];
  int          setup_count = 0;
  int          input_count [0:1];
  int          window_lines = 0;
  int          fs_lead = 3;
  int          out_top = 0;
  int          out_lines = 0;
  logic [31:0] v_step = 32'h0001_0000;
  logic [31:0] v_offset [0:1] = '{0, 0};

  task automatic load_case(input string name);
    string directory;
    case_name = name;
    directory = {"tests/cases/", name, "/"};
    foreach (params[i])
      params[i] = 32'hFFFF_FFFF;
    foreach (setup_words[i])
      setup_words[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "params.hex"}, params);
    $readmemh({directory, "setup.hex"}, setup_words);
    $readmemh({directory, "input0.hex"}, input_words, 0);
    $readmemh({directory, "input1.hex"}, input_words, MAX_FIELD_WORDS);
    $readmemh({directory, "expect0.hex"}, expect_words, 0);
    $readmemh({directory, "expect1.hex"}, expect_words, MAX_EXPECT_LINES * 1440);
    if (params[7] == 32'hFFFF_FFFF || setup_words[0] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s is missing or incomplete", name));
      finish_run();
    end
    window_lines = int'(params[1]);
    standard = params[2][0];
    input_count[0] = int'(params[3]);
    input_count[1] = int'(params[4]);
    if (window_lines > MAX_EXPECT_LINES || input_count[0] > MAX_FIELD_WORDS || input_count[1] > MAX_FIELD_WORDS)
      fail($sformatf("case %s does not fit the bench", name));

    setup_count = 0;
    while (setup_count < MAX_SETUP_WRITES && setup_words[2 * setup_count] <= 32'hFF) begin
      case (setup_words[2 * setup_count][7:0])
        REG_CONTROL: fs_lead = int'(setup_words[2 * setup_count + 1][7:4]);
        REG_OUT_V: begin
          out_lines = int'(setup_words[2 * setup_count + 1][8:0]);
          out_top = int'(setup_words[2 * setup_count + 1][24:16]);
        end
        8'h04: v_step = setup_words[2 * setup_count + 1];
        8'h05: v_offset[0] = setup_words[2 * setup_count + 1];
        8'h06: v_offset[1] = setup_words[2 * setup_count + 1];
        default: ;
      endcase
      setup_count++;
    end
    for (int f = 0; f < 2; f++)
      mark_pixels(f);
    note($sformatf("case %s: %0d setup writes, %0d and %0d input words, %0d window lines a field, pacing %0d",
                   name, setup_count, input_count[0], input_count[1], window_lines, pacing()));
  endtask

  // Active pixels run from an SAV with V = 0 to the next word with Y = 3FF.
  task automatic mark_pixels(input int f);
    logic active;
    int   base;
    base = f * MAX_FIELD_WORDS;
    active = 0;
    for (int i = 0; i < input_count[f]; i++) begin
      logic [9:0] y;
      y = input_words[base + i][19:10];
      pixel_word[base + i] = 0;
      if (y == 10'h3FF)
        active = 0;
      else if (i >= 3 && input_words[base + i - 3][19:10] == 10'h3FF && input_words[base + i - 2][19:10] == 10'h000 &&
               input_words[base + i - 1][19:10] == 10'h000)
        active = !y[7] && !y[6];
      else if (active)
        pixel_word[base + i] = 1;
    end
  endtask

  // Slot period P for vin_clk at 67.5 MHz: 1716 words of 27 MHz are 4290 input cycles.
  function automatic int pacing();
    return int'(longint'(4290) * 65536 / longint'(v_step[23:0]));
  endfunction

  function automatic int slot_start(input int f, input int slot);
    int seen;
    seen = 0;
    for (int i = 0; i < input_count[f]; i++) begin
      if (input_words[f * MAX_FIELD_WORDS + i][20]) begin
        if (seen == slot)
          return i;
        seen++;
      end
    end
    return input_count[f];
  endfunction

  // RESETS AND SETUP
  // Two reset pulses, since synchronizers that start at 0 see a falling edge only in the second.
  task automatic start_up();
    for (int pulse = 0; pulse < 2; pulse++) begin
      core_rst_n = 0;
      vin_rst_n = 0;
      ring_rst_n = 0;
      repeat (40) @(posedge core_clk);
      #3.1;
      ring_rst_n = 1;
      vin_rst_n = 1;
      #5.3;
      core_rst_n = 1;
      repeat (80) @(posedge core_clk);
    end
    judging = 1;
    for (int i = 0; i < setup_count; i++)
      ring_write(setup_words[2 * i][7:0], setup_words[2 * i + 1]);
    expect_status(INPUT_LOST, 1, "after the reset and setup");
    while (!u_vout.anchored)
      @(posedge poll_tick);
  endtask

  // FIELD REQUESTS
  // The pins are launched by vin_clk, so a pulse lasts the vin_clk rises between its edges.
  int      field_requests = 0;
  int      request_field = 0;
  int      request_lines [0:7];
  int      drop_pulses = 0;
  int      repeat_pulses = 0;
  logic [1:0] pulse_pins = 0;
  longint  pulse_rise = 0;
  longint  pulse_fall = -2;

  function automatic int window_first(input int f);
    return standard ? (f ? 336 : 23) : (f ? 283 : 21);
  endfunction

  function automatic int window_of(input int line, input int f);
    int last;
    last = standard ? (f ? 623 : 310) : (f ? 525 : 263);
    return (line >= window_first(f) && line <= last) ? line - window_first(f) : -1;
  endfunction

  function automatic real line_ns();
    return (standard ? 1728.0 : 1716.0) * WORD_NS;
  endfunction

  function automatic int request_line(input int f);
    return window_first(f) + out_top - fs_lead;
  endfunction

  always @(fs_drop or fs_repeat) begin
    if (judging)
      follow_pins({fs_drop, fs_repeat});
  end

  task automatic follow_pins(input logic [1:0] pins);
    if ($isunknown(pins)) begin
      fail("unknown value on fs_drop or fs_repeat");
    end else if (pins != 0 && pulse_pins == 0) begin
      if (vin_cycles - pulse_fall < 2)
        fail($sformatf("fs pulse %b %0d vin_clk cycles after the previous one", pins, vin_cycles - pulse_fall));
      pulse_pins = pins;
      pulse_rise = vin_cycles;
      take_request(pins);
    end else if (pins != 0) begin
      fail($sformatf("fs pins changed from %b to %b inside a pulse", pulse_pins, pins));
    end else if (pulse_pins != 0) begin
      if (vin_cycles - pulse_rise != 2)
        fail($sformatf("fs pulse %b lasted %0d vin_clk cycles", pulse_pins, vin_cycles - pulse_rise));
      pulse_pins = 0;
      pulse_fall = vin_cycles;
    end
  endtask

  // A request leaves within 1 us of its EAV, which reaches vout_data a few core cycles after the
  // count, so a pulse just ahead of the EAV on the pins belongs to the line that it begins.
  task automatic take_request(input logic [1:0] pins);
    int      line;
    realtime age;
    line = u_vout.current_line;
    age = $realtime - u_vout.eav_time;
    if (age > line_ns() - 300.0) begin
      line = line % (standard ? 625 : 525) + 1;
      age = age - line_ns();
    end
    case (pins)
      2'b11: begin
        if (line == request_line(0))
          request_field = 0;
        else if (line == request_line(1))
          request_field = 1;
        else
          fail($sformatf("field request on line %0d, expected line %0d or %0d", line, request_line(0), request_line(1)));
        if (age > 1000.0)
          fail($sformatf("field request %0.0f ns after the EAV of line %0d", age, line));
        if (field_requests < 8)
          request_lines[field_requests] = line;
        field_requests++;
        note($sformatf("field request for field %0d on line %0d", request_field, line));
      end
      2'b10: begin
        drop_pulses++;
        note($sformatf("fs_drop alone on line %0d", line));
      end
      default: begin
        repeat_pulses++;
        note($sformatf("fs_repeat alone on line %0d", line));
      end
    endcase
  endtask

  // FRAME STORE
  // Each request is answered with the input field for the requested output field, paced in slots
  // of P input cycles. At word pause_word of field pause_field the store drives no word for 16
  // cycles and waits until pause_hold is released.
  logic   store_answers = 1;
  logic   store_busy = 0;
  int     store_slot = 0;
  longint pixels_sent = 0;
  int     pause_field = -1;
  int     pause_word = -1;
  logic   pause_reached = 0;
  logic   pause_hold = 0;
  int     stop_word [0:1] = '{-1, -1};
  int     word_gap = 0;
  int     long_gap_every = 0;
  int     long_gap = 0;
  logic [7:0] late_requests = 0;
  realtime late_ns = 0;
  logic   late_parity = 0;
  logic   stray_after_stop = 0;

  task automatic present(input logic [19:0] word, input logic pixel);
    @(negedge vin_clk);
    vin_valid = 1;
    vin_data = word;
    @(posedge vin_clk);
    pixels_sent += pixel;
  endtask

  task automatic drive_idle();
    @(negedge vin_clk);
    vin_valid = 0;
    vin_data = 20'($urandom);
  endtask

  task automatic send_field(input int f);
    longint start;
    longint target;
    int     base;
    store_busy = 1;
    store_slot = 0;
    base = f * MAX_FIELD_WORDS;
    repeat (64) @(posedge vin_clk);
    start = vin_cycles;
    for (int i = 0; i < input_count[f]; i++) begin
      if (i == stop_word[f])
        break;
      if (f == pause_field && i == pause_word) begin
        repeat (16) drive_idle();
        pause_reached = 1;
        while (pause_hold)
          @(posedge poll_tick);
      end
      if (input_words[base + i][20]) begin
        target = start + longint'(store_slot) * pacing();
        if (word_gap > 0 && vin_cycles > target)
          fail($sformatf("slot %0d of field %0d starts %0d vin_clk cycles late", store_slot, f, vin_cycles - target));
        drive_idle();
        while (vin_cycles + 24 < target)
          @(posedge poll_tick);
        while (vin_cycles < target)
          @(posedge vin_clk);
        store_slot++;
      end
      present(input_words[base + i][19:0], pixel_word[base + i]);

      // Sparse words
      if (long_gap_every > 0 && i % long_gap_every == long_gap_every - 1)
        repeat (long_gap) drive_idle();
      else
        repeat (word_gap) drive_idle();
    end
    drive_idle();
    if (stray_after_stop && stop_word[f] >= 0) begin
      wait_ns(10000.0);
      send_stray_field(!params[5][0] ^ f[0], slot_start(f, 2) - slot_start(f, 1) - 8, 0);
    end
    store_busy = 0;
  endtask

  // One row of the given parity, closed by a V = 1 line. Without the opening V = 1 line, the row
  // starts a field by its F alone.
  task automatic send_stray_field(input logic f, input int pixels, input logic opening);
    if (opening) begin
      for (int k = 0; k < 4; k++)
        present(trs_word(k, f, 1, 1), 0);
      for (int k = 0; k < 4; k++)
        present(trs_word(k, f, 1, 0), 0);
    end
    for (int k = 0; k < 4; k++)
      present(trs_word(k, f, 0, 1), 0);
    for (int k = 0; k < 4; k++)
      present(trs_word(k, f, 0, 0), 0);
    for (int i = 0; i < pixels; i++)
      present({10'(16 + $urandom_range(900)), 10'(16 + $urandom_range(900))}, 1);
    for (int k = 0; k < 4; k++)
      present(trs_word(k, f, 1, 1), 0);
    for (int k = 0; k < 4; k++)
      present(trs_word(k, f, 1, 0), 0);
    drive_idle();
  endtask

  initial begin : frame_store
    int seen;
    seen = 0;
    forever begin
      while (field_requests == seen)
        @(posedge poll_tick);
      seen = field_requests;
      if (late_requests[seen - 1]) begin
        wait_ns(late_ns);
        send_field(request_field ^ late_parity);
      end else if (store_answers) begin
        send_field(request_field);
      end
    end
  end

  // OUTPUT PICTURE
  // Window lines below window_lines are compared with the case and the rest of the window must be
  // black. In the field of an input loss, a line whose first active word leaves after loss_limit
  // must be black, and a line read while the input stopped may lose its tail to black.
  int      compared [0:1] = '{0, 0};
  int      black_checked [0:1] = '{0, 0};
  int      window_seen [0:1] = '{0, 0};
  logic    loss_seen = 0;
  int      loss_field = 0;
  realtime stop_time = 0;
  realtime loss_limit = 0;
  int      blanked = 0;
  int      cut_lines = 0;
  int      first_blanked = -1;
  logic    picture_on = 1;
  int      off_lines = 0;
  logic    black_field [0:1] = '{0, 0};
  logic    free_field [0:1] = '{0, 0};             // window lines not judged
  int      repeat_from [0:1] = '{-1, -1};

  function automatic logic [9:0] black_word(input int k);
    return (k % 2 == 0) ? 10'h200 : 10'h040;
  endfunction

  function automatic logic line_is_black();
    for (int k = 0; k < 1440; k++) begin
      if (u_vout.line_words[k] != black_word(k))
        return 0;
    end
    return 1;
  endfunction

  function automatic int expect_index(input int f, input int w, input int k);
    return (f * MAX_EXPECT_LINES + w) * 1440 + k;
  endfunction

  // Words from the start that equal the case
  function automatic int matching_words(input int f, input int w);
    for (int k = 0; k < 1440; k++) begin
      if (u_vout.line_words[k] != expect_words[expect_index(f, w, k)])
        return k;
    end
    return 1440;
  endfunction

  // A missing picture line repeats the last one shown in its field.
  function automatic int shown_line(input int f, input int w);
    if (repeat_from[f] > 0 && w >= repeat_from[f] && w < out_top + out_lines)
      return repeat_from[f] - 1;
    return w;
  endfunction

  function automatic logic black_from(input int first);
    for (int k = first; k < 1440; k++) begin
      if (u_vout.line_words[k] != black_word(k))
        return 0;
    end
    return 1;
  endfunction

  task automatic compare_line(input int f, input int w, input int line);
    int good;
    int source;
    source = shown_line(f, w);
    good = matching_words(f, source);
    compared[f]++;
    if (good != 1440)
      fail($sformatf("case %s field %0d window line %0d (line %0d) as window line %0d: word %0d is %03h, expected %03h",
                     case_name, f, w, line, source, good, u_vout.line_words[good],
                     expect_words[expect_index(f, source, good)]));
  endtask

  task automatic check_line();
    int      line;
    int      f;
    int      w;
    logic    black;
    realtime first_word;
    line = u_vout.line_number;
    f = int'(u_vout.line_field);
    if (!u_vout.line_anchored)
      return;
    w = window_of(line, f);
    black = line_is_black();
    if (w < 0) begin
      if (!black)
        fail($sformatf("line %0d outside the window carries picture", line));
      return;
    end
    window_seen[f]++;
    first_word = u_vout.line_eav_time + real'(u_vout.words_per_line() - 1443) * WORD_NS;

    if (!picture_on) begin
      off_lines++;
      if (!black)
        fail($sformatf("field %0d window line %0d (line %0d) carries picture while none is due", f, w, line));
    end else if (w >= window_lines) begin
      black_checked[f]++;
      if (!black)
        fail($sformatf("field %0d window line %0d (line %0d) below the compared lines is not black", f, w, line));
    end else if (free_field[f]) begin
      return;
    end else if (black_field[f]) begin
      black_checked[f]++;
      if (!black)
        fail($sformatf("field %0d window line %0d (line %0d) carries picture in a black field", f, w, line));
    end else if (loss_seen && f == loss_field && first_word > loss_limit) begin
      if (!black)
        fail($sformatf("field %0d window line %0d (line %0d) starts %0.0f ns after vin_clk stopped and is not black",
                       f, w, line, first_word - stop_time));
      if (w >= out_top && w < out_top + out_lines) begin
        blanked++;
        if (first_blanked < 0)
          first_blanked = w;
      end
    end else if (loss_seen && f == loss_field && first_word + 1440.0 * WORD_NS > stop_time) begin
      int good;
      good = matching_words(f, w);
      cut_lines++;
      note($sformatf("window line %0d read across the stop: %0d words as the case, then black", w, good));
      if (!black_from(good))
        fail($sformatf("field %0d window line %0d (line %0d) read across the stop: word %0d is %03h, neither the case's %03h nor black",
                       f, w, line, good, u_vout.line_words[good], expect_words[expect_index(f, w, good)]));
    end else begin
      compare_line(f, w, line);
    end
  endtask

  initial begin : line_check
    forever begin
      @(u_vout.line_serial);
      if (judging)
        check_line();
    end
  end

  task automatic wait_line(input int line);
    while (!(u_vout.anchored && u_vout.current_line == line))
      @(posedge poll_tick);
  endtask

  task automatic wait_compared(input int f, input int limit_lines);
    int target;
    target = u_vout.eav_total + limit_lines;
    while (compared[f] < window_lines && u_vout.eav_total < target)
      @(posedge poll_tick);
    if (compared[f] < window_lines)
      fail($sformatf("field %0d: %0d of %0d window lines compared within %0d lines", f, compared[f], window_lines, limit_lines));
  endtask

  task automatic wait_lines(input int count);
    int target;
    target = u_vout.eav_total + count;
    while (u_vout.eav_total < target)
      @(posedge poll_tick);
  endtask

  task automatic check_requests(input int count);
    if (field_requests != count || drop_pulses != 0 || repeat_pulses != 0)
      fail($sformatf("%0d field requests, %0d drop and %0d repeat pulses, expected %0d, 0 and 0",
                     field_requests, drop_pulses, repeat_pulses, count));
    for (int i = 0; i < count && i < field_requests; i++) begin
      if (request_lines[i] != request_line(i % 2))
        fail($sformatf("field request %0d on line %0d, expected line %0d", i, request_lines[i], request_line(i % 2)));
    end
  endtask

  task automatic check_no_loss(input string what);
    expect_counter(REG_FIFO_OVERFLOW, 0, what);
    expect_counter(REG_LINE_OVERRUN, 0, what);
    expect_counter(REG_ELASTIC_OVERRUN, 0, what);
    expect_counter(REG_DROP_REQUESTS, 0, what);
    expect_counter(REG_REPEAT_REQUESTS, 0, what);
  endtask

  // FIRST AND LAST LINES OF BOTH FIELDS
  // Both output fields of one frame carry their picture from window line 0, each from its own
  // input field, whose last row is the one that its last picture line reads. Each window line is
  // compared or checked black, the last line of field 0's window included.
  task automatic run_field_edges();
    load_case("field_edges");
    start_up();
    wait_compared(0, 300);
    expect_status(INPUT_LOST, 0, "field_edges field 0");
    expect_status(PICTURE_RUNNING, 1, "field_edges field 0");
    wait_compared(1, 300);
    wait_lines(2);
    if (window_seen[0] != 243 || black_checked[0] != 243 - window_lines)
      fail($sformatf("field_edges: %0d window lines of field 0 seen, %0d checked black", window_seen[0], black_checked[0]));
    note($sformatf("field_edges: %0d and %0d window lines compared, %0d of field 0 black to its last", compared[0],
                   compared[1], black_checked[0]));
    check_requests(2);
    check_no_loss("field_edges");
    expect_counter(REG_INPUT_DROPPED, 0, "field_edges");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "field_edges");
  endtask

  // LOSS AND REGAIN OF THE INPUT
  // vin_clk stops low in the middle of input row 14 of the field for output field 0, while that
  // field's picture is on screen, and runs again three lines later. The store then sends the rest
  // of the field, whose pixels reach the core while the input is lost. The field for output field
  // 1, sent on its request, regains the input and must be shown whole.
  localparam int STOP_ROW = 14;
  localparam int STOP_PIXEL = 240;

  task automatic run_loss_regain();
    longint      restart_pixels;
    logic [31:0] underrun;
    int          regain_line;
    load_case("loss_regain");
    pause_field = 0;
    pause_word = slot_start(0, STOP_ROW + 1) + 8 + STOP_PIXEL;
    pause_hold = 1;
    start_up();

    wait_line(window_first(0) + out_top + 1);
    expect_status(INPUT_LOST, 0, "loss_regain with the picture on screen");
    expect_status(PICTURE_RUNNING, 1, "loss_regain with the picture on screen");
    while (!pause_reached)
      @(posedge poll_tick);

    // Stop
    vin_running = 0;
    while (vin_clk)
      @(posedge core_clk);
    stop_time = vin_rise_time;
    loss_limit = stop_time + 1250.0;
    loss_field = 0;
    loss_seen = 1;
    note($sformatf("vin_clk stopped on line %0d, %0d pixels sent", u_vout.current_line, pixels_sent));
    wait_ns(1300.0);
    expect_status(INPUT_LOST, 1, "loss_regain 1.3 us after vin_clk stopped");
    while (u_vout.line_eav_time < loss_limit + line_ns())
      @(posedge poll_tick);
    expect_status(INPUT_LOST, 1, "loss_regain after the next line");
    expect_status(PICTURE_RUNNING, 0, "loss_regain after the next line");
    wait_lines(3);

    // Restart and the rest of the field
    vin_running = 1;
    restart_pixels = pixels_sent;
    pause_hold = 0;
    note($sformatf("vin_clk running again on line %0d", u_vout.current_line));
    while (store_busy)
      @(posedge poll_tick);
    expect_status(INPUT_LOST, 1, "loss_regain after the rest of the interrupted field");
    // The last pixel sent before the stop waits in the input port for the word after it, so it
    // reaches the core after the loss and is counted with the rest of the cut line.
    expect_counter(REG_INPUT_DROPPED, int'(pixels_sent - restart_pixels) + 1, "loss_regain pixels after the restart");
    ring_read(REG_ELASTIC_UNDERRUN, underrun);
    note($sformatf("loss_regain: %0d pixels after the restart, ELASTIC_UNDERRUN %0d in the field of the loss",
                   pixels_sent - restart_pixels, underrun[15:0]));
    ring_write(REG_ELASTIC_UNDERRUN, 0);
    ring_write(REG_INPUT_DROPPED, 0);
    if (cut_lines > 1 || blanked < 4 || compared[0] < 2)
      fail($sformatf("loss_regain: %0d lines compared, %0d read across the stop and %0d picture lines blanked in field 0",
                     compared[0], cut_lines, blanked));
    note($sformatf("loss_regain: field 0 compared to window line %0d, black from window line %0d", compared[0] - 1,
                   first_blanked));

    // Regain
    // The field starts half a line before field 1's first window line, and the status is read
    // once the words of its first row are in.
    while (!(store_busy && store_slot >= 2))
      @(posedge poll_tick);
    wait_ns(10000.0);
    regain_line = u_vout.current_line;
    expect_status(INPUT_LOST, 0, "loss_regain after the field start");
    expect_status(PICTURE_RUNNING, 0, "loss_regain after the field start, before the first window line");
    if (regain_line != window_first(1) - 1 || u_vout.current_line != window_first(1) - 1)
      fail($sformatf("loss_regain: status read from line %0d to %0d, expected within line %0d", regain_line,
                     u_vout.current_line, window_first(1) - 1));
    wait_line(window_first(1) + 1);
    expect_status(PICTURE_RUNNING, 1, "loss_regain from field 1's first window line");
    wait_compared(1, 300);
    expect_status(INPUT_LOST, 0, "loss_regain field 1");
    expect_status(PICTURE_RUNNING, 1, "loss_regain field 1");
    check_requests(2);
    check_no_loss("loss_regain");
    expect_counter(REG_INPUT_DROPPED, 0, "loss_regain field 1");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "loss_regain field 1");
  endtask

  // STREAM STOPPED INSIDE A ROW
  // The field for output field 0 stops a few pixels into the row after the last one that its
  // picture reads, with vin_clk running and no closing code, so the idle timeout closes it. The
  // pixels of the cut row wait in the input port, the last until the next field's first word, and
  // none of them may reach field 1's picture or a counter.
  task automatic run_stream_stop(input int words);
    int stop_row;
    load_case("stream_stop");
    stop_row = int'(params[8]);
    stop_word[0] = slot_start(0, stop_row + 1) + 8 + words;
    start_up();
    wait_compared(0, 300);
    while (store_busy)
      @(posedge poll_tick);
    note($sformatf("stream stopped %0d pixels into row %0d", words, stop_row));

    // Idle close
    wait_ns(200.0);
    expect_counter(REG_LINE_OVERRUN, 0, "stream_stop before the idle close");
    wait_ns(100000.0);
    expect_status(INPUT_LOST, 0, "stream_stop after the idle close");
    expect_counter(REG_INPUT_DROPPED, 0, "stream_stop after the idle close");
    expect_counter(REG_LINE_OVERRUN, 0, "stream_stop after the idle close");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "stream_stop after the idle close");

    // Next field
    wait_compared(1, 300);
    wait_lines(2);
    if (window_seen[0] != 243 || black_checked[0] != 243 - window_lines)
      fail($sformatf("stream_stop: %0d window lines of field 0 seen, %0d checked black", window_seen[0], black_checked[0]));
    note($sformatf("stream_stop: %0d and %0d window lines compared", compared[0], compared[1]));
    expect_status(INPUT_LOST, 0, "stream_stop field 1");
    expect_status(PICTURE_RUNNING, 1, "stream_stop field 1");
    check_requests(2);
    check_no_loss("stream_stop");
    expect_counter(REG_INPUT_DROPPED, 0, "stream_stop");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "stream_stop");
  endtask

  // SPARSE WORDS
  // Every word comes on one vin_clk edge in six, and every eleventh is followed by 37 edges
  // without a word, so that the input port's core side is woken by the fourth word, by a line end
  // and by the timeout after one to three words.
  task automatic run_sparse_words();
    load_case("sparse_words");
    word_gap = 5;
    long_gap_every = 11;
    long_gap = 37;
    start_up();
    wait_compared(0, 300);
    expect_status(INPUT_LOST, 0, "sparse_words field 0");
    expect_status(PICTURE_RUNNING, 1, "sparse_words field 0");
    wait_compared(1, 300);
    wait_lines(2);
    note($sformatf("sparse_words: %0d and %0d window lines compared", compared[0], compared[1]));
    check_requests(2);
    check_no_loss("sparse_words");
    expect_counter(REG_INPUT_DROPPED, 0, "sparse_words");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "sparse_words");
  endtask

  // SECTIONS SHUT WITH THE INPUT STOPPED
  // The setup leaves run at 0. A line of STRAY_PIXELS pixels is sent, which the closed stream
  // counts as dropped, and vin_clk stops. With every gated section asleep a coefficient bank is
  // written, the counters are read and cleared, BIST runs and every bank is reloaded with the
  // case's second set. vin_clk then runs, run is set, and the field of the first request shows the
  // second set's picture.
  localparam int STRAY_PIXELS = 37;

  function automatic logic [19:0] trs_word(input int k, input logic f, input logic v, input logic h);
    logic [9:0] code;
    code = (k == 0) ? 10'h3FF : (k < 3) ? 10'h000 : {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
    return {code, code};
  endfunction

  task automatic send_stray_line(input int pixels);
    for (int k = 0; k < 4; k++)
      present(trs_word(k, 0, 0, 1), 0);
    for (int k = 0; k < 4; k++)
      present(trs_word(k, 0, 0, 0), 0);
    for (int i = 0; i < pixels; i++)
      present({10'(16 + $urandom_range(900)), 10'(16 + $urandom_range(900))}, 1);
    for (int k = 0; k < 4; k++)
      present(trs_word(k, 0, 0, 1), 0);
    drive_idle();
  endtask

  task automatic wait_bist();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      wait_ns(10000.0);
      ring_read(REG_STATUS, status);
      if (status[BIST_DONE])
        return;
    end
    fail("shut_sections: BIST not done within 4 ms");
  endtask

  task automatic run_shut_sections();
    logic [31:0] status;
    int          reload_count;
    int          bank_writes;
    int          first_field;
    int          target;
    load_case("shut_sections");
    foreach (reload_words[i])
      reload_words[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/shut_sections/reload.hex", reload_words);
    reload_count = 0;
    while (reload_count < MAX_SETUP_WRITES && reload_words[2 * reload_count] <= 32'hFF)
      reload_count++;
    bank_writes = int'(params[8]);
    if (reload_count <= bank_writes || params[9] == 32'hFFFF_FFFF)
      fail("case shut_sections has no reload");
    picture_on = 0;
    start_up();

    // Stray line, then stop
    send_stray_line(STRAY_PIXELS);
    wait_ns(2000.0);
    vin_running = 0;
    while (vin_clk)
      @(posedge core_clk);
    wait_ns(3000.0);
    expect_status(INPUT_LOST, 1, "shut_sections with vin_clk stopped");

    // One bank
    for (int i = 0; i < bank_writes; i++)
      ring_write(reload_words[2 * i][7:0], reload_words[2 * i + 1]);
    expect_status(COEF_BUSY, 0, "shut_sections after a bank written with the input stopped");

    // Counters
    expect_counter(REG_INPUT_DROPPED, STRAY_PIXELS, "shut_sections stray pixels with run at 0");
    ring_write(REG_INPUT_DROPPED, 0);
    expect_counter(REG_INPUT_DROPPED, 0, "shut_sections after clearing INPUT_DROPPED");
    check_no_loss("shut_sections with vin_clk stopped");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "shut_sections with vin_clk stopped");
    ring_write(REG_FIFO_OVERFLOW, 0);
    ring_write(REG_ELASTIC_UNDERRUN, 0);

    // BIST
    ring_write(REG_BIST_CONTROL, 1);
    expect_status(BIST_BUSY, 1, "shut_sections after the BIST start");
    wait_bist();
    ring_read(REG_STATUS, status);
    if (status[BIST_BUSY] || status[BIST_FAIL] || !status[COEF_INVALID])
      fail($sformatf("shut_sections: STATUS %08h after BIST, expected bist_busy 0, bist_fail 0, coef_invalid 1", status));
    expect_counter(REG_BIST_RESULT, 0, "shut_sections BIST_RESULT");
    note($sformatf("shut_sections: BIST done, STATUS %08h", status));

    // Reload
    for (int i = 0; i < reload_count; i++)
      ring_write(reload_words[2 * i][7:0], reload_words[2 * i + 1]);
    ring_read(REG_STATUS, status);
    if (status[COEF_INVALID] || status[COEF_BUSY] || status[PICTURE_RUNNING])
      fail($sformatf("shut_sections: STATUS %08h after the reload, expected coef_invalid, coef_busy and picture_running 0", status));

    // Restart
    vin_running = 1;
    wait_ns(2000.0);
    ring_write(REG_CONTROL, params[9]);
    target = u_vout.eav_total + 600;
    while (field_requests == 0 && u_vout.eav_total < target)
      @(posedge poll_tick);
    picture_on = 1;
    first_field = request_field;
    note($sformatf("shut_sections: first field request for field %0d, %0d lines checked black before it", first_field,
                   off_lines));
    if (off_lines < 243)
      fail($sformatf("shut_sections: only %0d window lines checked black with the input stopped", off_lines));
    wait_compared(first_field, 300);
    wait_lines(2);
    note($sformatf("shut_sections: %0d window lines of field %0d compared", compared[first_field], first_field));
    ring_read(REG_STATUS, status);
    if (status[INPUT_LOST] || !status[PICTURE_RUNNING] || status[COEF_INVALID] || status[BIST_FAIL] || !status[BIST_DONE])
      fail($sformatf("shut_sections: STATUS %08h after the regain", status));
    expect_counter(REG_BIST_RESULT, 0, "shut_sections BIST_RESULT after the regain");
    if (field_requests != 1 || drop_pulses != 0 || repeat_pulses != 0)
      fail($sformatf("shut_sections: %0d field requests, %0d drop and %0d repeat pulses, expected 1, 0 and 0",
                     field_requests, drop_pulses, repeat_pulses));
    check_no_loss("shut_sections after the regain");
    expect_counter(REG_INPUT_DROPPED, 0, "shut_sections after the regain");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "shut_sections after the regain");
  endtask

  // PICTURE LINES OF A CUT FIELD
  // Picture line i reads rows n_i - 1 to n_i + 2, and is made once row n_i + 2 is complete. The cut
  // row is the first row past the third line's rows that no line ends on, so that only whole rows
  // decide which lines are made.
  function automatic int picture_row(input int f, input int i);
    return int'((longint'(v_offset[f][23:0]) + longint'(i) * longint'(v_step[23:0])) >>> 16);
  endfunction

  function automatic int lines_made(input int f, input int cut);
    int made;
    made = 0;
    for (int i = 0; i < out_lines; i++) begin
      if (picture_row(f, i) + 2 <= cut - 1)
        made++;
    end
    return made;
  endfunction

  function automatic int cut_row(input int f);
    for (int cut = picture_row(f, 2) + 3; cut < picture_row(f, out_lines - 1); cut++) begin
      logic ends_here;
      ends_here = 0;
      for (int i = 0; i < out_lines; i++)
        ends_here |= (picture_row(f, i) + 2 == cut);
      if (!ends_here)
        return cut;
    end
    return -1;
  endfunction

  // The field for output field 0 stops CUT_PIXELS pixels into its cut row. Lines made from the
  // whole rows before it are shown, each later picture line is missing and repeats the last one
  // made, and field 1 is shown whole.
  localparam int CUT_PIXELS = 60;

  task automatic prepare_cut(output int cut, output int made);
    load_case("field_edges");
    cut = cut_row(0);
    made = lines_made(0, cut);
    if (cut < 0 || made < 3 || made >= out_lines)
      fail($sformatf("no cut row for field 0 (%0d, %0d lines made)", cut, made));
    stop_word[0] = slot_start(0, cut + 1) + 8 + CUT_PIXELS;
    repeat_from[0] = out_top + made;
    note($sformatf("field 0 cut %0d pixels into row %0d, %0d of %0d picture lines made", CUT_PIXELS, cut, made,
                   out_lines));
  endtask

  task automatic check_cut_fields(input string what, input int made);
    wait_compared(0, 300);
    wait_compared(1, 300);
    wait_lines(2);
    if (window_seen[0] != 243)
      fail($sformatf("%s: %0d window lines of field 0 seen", what, window_seen[0]));
    note($sformatf("%s: %0d and %0d window lines compared", what, compared[0], compared[1]));
    check_requests(2);
    expect_counter(REG_FIFO_OVERFLOW, 0, what);
    expect_counter(REG_ELASTIC_OVERRUN, 0, what);
    expect_counter(REG_DROP_REQUESTS, 0, what);
    expect_counter(REG_REPEAT_REQUESTS, 0, what);
    expect_counter(REG_INPUT_DROPPED, 0, what);
    expect_status(INPUT_LOST, 0, what);
    expect_status(PICTURE_RUNNING, 1, what);
  endtask

  // FIELD CUT BY A FIELD START
  // Ten microseconds after the stop, a field of the other parity starts with no request
  // outstanding. It ends field 0 with picture lines still due, and is itself discarded.
  task automatic run_field_cut();
    int          cut;
    int          made;
    logic [31:0] underrun;
    prepare_cut(cut, made);
    stray_after_stop = 1;
    start_up();
    check_cut_fields("field_cut", made);
    expect_counter(REG_LINE_OVERRUN, 1, "field_cut");
    ring_read(REG_ELASTIC_UNDERRUN, underrun);
    note($sformatf("field_cut: ELASTIC_UNDERRUN %0d", underrun[15:0]));
  endtask

  // INPUT RESET INSIDE A ROW
  // vin_rst_n is pulsed as the store stops. The field under way is cut there, with no flush.
  task automatic run_vin_reset();
    int          cut;
    int          made;
    logic [31:0] overrun;
    prepare_cut(cut, made);
    start_up();
    while (!store_busy)
      @(posedge poll_tick);
    while (store_busy)
      @(posedge poll_tick);
    vin_rst_n = 0;
    repeat (20) @(posedge vin_clk);
    #2.3;
    vin_rst_n = 1;
    note($sformatf("vin_rst_n pulsed on line %0d", u_vout.current_line));
    check_cut_fields("vin_reset", made);
    expect_counter(REG_ELASTIC_UNDERRUN, out_lines - made, "vin_reset");
    ring_read(REG_LINE_OVERRUN, overrun);
    note($sformatf("vin_reset: LINE_OVERRUN %0d", overrun[15:0]));
  endtask

  // FIELD STARTED AFTER ITS FIRST PICTURE LINE
  // A field sent before the first request regains the input and is discarded. The first request
  // is then answered three lines late, just after its output field's first picture line was read,
  // with a field of the other parity, which is discarded with a drop, so field 0 stays black. A
  // field has started since that first read, so the next request raises no repeat, and field 1 is
  // shown whole.
  task automatic run_late_field();
    realtime first_read;
    load_case("field_edges");
    late_requests = 8'b001;
    late_ns = 3.0 * line_ns();
    late_parity = 1;
    black_field[0] = 1;
    start_up();

    // Regain before the first request
    send_stray_field(!params[5][0], slot_start(1, 2) - slot_start(1, 1) - 8, 1);
    wait_ns(10000.0);
    if (field_requests != 0)
      fail("late_field: the first field request came before the regain");
    expect_status(INPUT_LOST, 0, "late_field after the field sent before any request");

    // Late field
    wait_line(window_first(0) + out_top);
    first_read = u_vout.eav_time + real'(u_vout.words_per_line() - 1440) * WORD_NS;
    while (!(store_busy && store_slot >= 2))
      @(posedge poll_tick);
    note($sformatf("late_field: row 0 sent %0.0f ns after the first picture line began", $realtime - first_read));
    if ($realtime < first_read)
      fail("late_field: the field started before its first picture line");

    wait_compared(1, 600);
    wait_lines(2);
    if (window_seen[0] != 243 || black_checked[0] != 243)
      fail($sformatf("late_field: %0d window lines of field 0 seen, %0d checked black", window_seen[0], black_checked[0]));
    if (field_requests != 2 || drop_pulses != 1 || repeat_pulses != 0)
      fail($sformatf("late_field: %0d field requests, %0d drop and %0d repeat pulses, expected 2, 1 and 0",
                     field_requests, drop_pulses, repeat_pulses));
    expect_counter(REG_DROP_REQUESTS, 1, "late_field");
    expect_counter(REG_REPEAT_REQUESTS, 0, "late_field");
    expect_counter(REG_FIFO_OVERFLOW, 0, "late_field");
    expect_counter(REG_LINE_OVERRUN, 0, "late_field");
    expect_counter(REG_ELASTIC_OVERRUN, 0, "late_field");
    expect_counter(REG_INPUT_DROPPED, 0, "late_field");
    expect_counter(REG_ELASTIC_UNDERRUN, 0, "late_field");
    expect_status(PICTURE_RUNNING, 1, "late_field");
  endtask

  // LATE FIELD OF THE MATCHING PARITY
  // As late_field, but the late field has the parity of its output field. Its lines that were
  // read before they were written are underruns, no drop or repeat is raised and no line is lost
  // to an overrun, and field 1 is shown whole. Field 0's window lines are not judged.
  task automatic run_late_field_match();
    realtime first_read;
    logic [31:0] underrun;
    load_case("field_edges");
    late_requests = 8'b001;
    late_ns = 3.0 * line_ns();
    late_parity = 0;
    free_field[0] = 1;
    start_up();
    send_stray_field(!params[5][0], slot_start(1, 2) - slot_start(1, 1) - 8, 1);
    wait_ns(10000.0);
    expect_status(INPUT_LOST, 0, "late_field_match after the field sent before any request");
    wait_line(window_first(0) + out_top);
    first_read = u_vout.eav_time + real'(u_vout.words_per_line() - 1440) * WORD_NS;
    while (!(store_busy && store_slot >= 2))
      @(posedge poll_tick);
    if ($realtime < first_read)
      fail("late_field_match: the field started before its first picture line");
    wait_compared(1, 600);
    wait_lines(2);
    if (field_requests != 2 || drop_pulses != 0 || repeat_pulses != 0)
      fail($sformatf("late_field_match: %0d field requests, %0d drop and %0d repeat pulses, expected 2, 0 and 0",
                     field_requests, drop_pulses, repeat_pulses));
    expect_counter(REG_DROP_REQUESTS, 0, "late_field_match");
    expect_counter(REG_REPEAT_REQUESTS, 0, "late_field_match");
    expect_counter(REG_FIFO_OVERFLOW, 0, "late_field_match");
    expect_counter(REG_LINE_OVERRUN, 0, "late_field_match");
    expect_counter(REG_ELASTIC_OVERRUN, 0, "late_field_match");
    expect_counter(REG_INPUT_DROPPED, 0, "late_field_match");
    ring_read(REG_ELASTIC_UNDERRUN, underrun);
    if (underrun[15:0] == 0)
      fail("late_field_match: no underrun for the lines read before the late field wrote them");
    expect_status(PICTURE_RUNNING, 1, "late_field_match");
  endtask

  // REFERENCE EDGES
  // The bench drives the ADC samples. Sample index 0 of line N is taken at the adc_clk edge 28.5
  // words after the vout_clk edge that samples the XYZ word of the EAV beginning line N. Each
  // pulse is one line-sync pulse of PULSE_SAMPLES samples at the tip level, in a line of its own,
  // and PHASE_ERROR, DAC_WORD and the next word on the DAC follow the loop's arithmetic.
  localparam int PULSE_SAMPLES = 127;
  localparam int LEVEL = 163;
  localparam int KP = 43;
  localparam int KI = 53;
  localparam int DAC_CENTER = 16'h7A31;

  task automatic send_pulse(input int first_below, input int above, input int below);
    int edges;
    @(u_vout.eav_total);
    edges = 0;
    while (edges - 29 < first_below + PULSE_SAMPLES + 8) begin
      int index;
      @(posedge adc_clk);
      edges++;
      index = edges - 29;
      #8.0;
      if (index == first_below - 1)
        sample_data = 10'(above);
      else if (index == first_below)
        sample_data = 10'(below);
      else if (index > first_below && index < first_below + PULSE_SAMPLES)
        sample_data = 10'd16;
      else
        sample_data = 10'd240;
    end
  endtask

  task automatic run_ref_edges();
    int          first_below [0:3] = '{100, 1500, 37, 858};
    int          above [0:3] = '{213, 590, 186, 164};
    int          below [0:3] = '{131, 95, 141, 155};
    longint      integral;
    logic [31:0] data;
    start_up();
    own_samples = 1;
    ring_write(REG_REF_LEVEL, LEVEL);
    ring_write(REG_PLL_GAIN, (KI << 16) | KP);
    ring_write(REG_DAC_CENTER, DAC_CENTER);
    ring_write(REG_CONTROL, 32'h38);
    wait_lines(3);
    integral = 0;
    for (int n = 0; n < 4; n++) begin
      longint crossing;
      longint error;
      longint dac;
      int     words;
      crossing = 64 * (first_below[n] - 1) + (64 * (above[n] - LEVEL)) / (above[n] - below[n]);
      error = (crossing < 54912) ? crossing : crossing - 109824;
      error = (error > 32767) ? 32767 : (error < -32768) ? -32768 : error;
      integral = integral + error * KI;
      integral = (integral > 67108863) ? 67108863 : (integral < -67108864) ? -67108864 : integral;
      dac = DAC_CENTER + ((error * KP) >>> 6) + (integral >>> 10);
      dac = (dac > 65535) ? 65535 : (dac < 0) ? 0 : dac;

      send_pulse(first_below[n], above[n], below[n]);
      wait_ns(2000.0);
      ring_read(REG_PHASE_ERROR, data);
      if (data[15:0] !== 16'(error))
        fail($sformatf("ref_edges pulse %0d: PHASE_ERROR %0d, expected %0d (edge %0d)", n, $signed(data[15:0]), error, crossing));
      ring_read(REG_DAC_WORD, data);
      if (data[15:0] !== 16'(dac))
        fail($sformatf("ref_edges pulse %0d: DAC_WORD %0d, expected %0d", n, data[15:0], dac));
      words = u_dac.word_count;
      while (u_dac.word_count < words + 2)
        @(posedge poll_tick);
      if (u_dac.word !== 16'(dac))
        fail($sformatf("ref_edges pulse %0d: DAC received %0d, expected %0d", n, u_dac.word, dac));
      note($sformatf("ref_edges pulse %0d: edge %0d, error %0d, DAC word %0d", n, crossing, error, dac));
    end
    expect_status(REF_LOCKED, 0, "ref_edges");
  endtask

  // END OF RUN
  task automatic finish_run();
    int total;
    total = error_count + u_vout.error_count + u_dac.error_count;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors (bench %0d, output %0d, spi %0d)", total, error_count, u_vout.error_count, u_dac.error_count);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    repeat (int'(watchdog_ns / 1.0e5))
      #100000;
    fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, watchdog_ns / 1.0e6));
    finish_run();
  end

  initial begin : main
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns != 7.407)
      core_half_ns = period_ns / 2.0;
    note($sformatf("run %s", test_name));
    case (test_name)
      "field_edges": run_field_edges();
      "loss_regain": run_loss_regain();
      "stream_stop_1": run_stream_stop(1);
      "stream_stop_3": run_stream_stop(3);
      "sparse_words": run_sparse_words();
      "shut_sections": run_shut_sections();
      "field_cut": run_field_cut();
      "vin_reset": run_vin_reset();
      "late_field": run_late_field();
      "late_field_match": run_late_field_match();
      "ref_edges": run_ref_edges();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
