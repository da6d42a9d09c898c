// --------------------------------------------------------------------
// ids_tb_ring.sv
// Ring host, ring reset and forwarding monitor
// --------------------------------------------------------------------

`timescale 1ns / 1ps

module ids_tb_ring
  import ids_pkg::*;
  import ids_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int SPACING    = 12;
  localparam int MAX_FRAMES = 12;
  localparam int MAX_POLLS  = 40;
  localparam int HISTORY    = 64;

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  logic        reset_level = 1'b1;
  logic        word_valid  = 1'b0;
  logic [15:0] word_data   = '0;

  assign ring_rst_n    = reset_level;
  assign ring_in_valid = word_valid;
  assign ring_in_data  = word_data;

  // ------------------------------------------------------------------
  // Frames of one stream
  // ------------------------------------------------------------------

  logic [15:0] frame_header [MAX_FRAMES];
  logic [15:0] frame_data   [MAX_FRAMES];
  expect_t     frame_reject [MAX_FRAMES];
  logic [6:0]  frame_status [MAX_FRAMES];
  logic [15:0] frame_back   [MAX_FRAMES];

  // Sticky status bits as the bench expects them
  expect_t     sticky_reject = EXPECT_CLEAR;
  expect_t     sticky_cut    = EXPECT_CLEAR;

  int          frames_taken    = 0;
  int          frames_rejected = 0;

  // Stream request, served by the clocked driver below
  bit          stream_request     = 1'b0;
  int          stream_count       = 0;
  bit          stream_after_reset = 1'b0;

  // High in the cycle in which the slice takes a stream's first data word
  logic        data_taken = 1'b0;

  // ------------------------------------------------------------------
  // Monitor and driver
  // ------------------------------------------------------------------

  typedef enum int {
    WORD_UNCHECKED,
    WORD_IDLE,
    WORD_SAME,
    WORD_TAKEN,
    WORD_ANY
  } word_t;

  int          edge_count       = 0;
  int          next_header_edge = 0;
  bit          stream_active    = 1'b0;
  int          stream_step      = 0;
  int          stream_start     = 0;

  word_t       pending_kind  = WORD_UNCHECKED;
  logic [15:0] pending_word  = '0;
  bit          data_next     = 1'b0;
  bit          data_is_fetch = 1'b0;
  bit          framing_known = 1'b1;

  int          ring_low_edges  = 0;
  int          ring_low_run    = 0;
  int          ring_high_edges = 1000;
  bit          reset_acted     = 1'b0;
  int          core_low_edges  = 0;
  int          core_high_edges = 1000;

  // Per-edge history: the ring output as sampled, and the core reset as
  // the ring side may see it
  logic        out_valid_at [HISTORY];
  logic [15:0] out_word_at  [HISTORY];
  int          core_low_at  [HISTORY];
  int          core_high_at [HISTORY];

  initial
    for (int index = 0; index < HISTORY; index++) begin
      out_valid_at[index] = 1'b0;
      out_word_at[index]  = '0;
      core_low_at[index]  = 0;
      core_high_at[index] = 1000;
    end

  always @(posedge ring_clk) begin
    int  slot;
    bit  quiet;
    bit  dropping;
    bit  start;

    slot       = edge_count % HISTORY;
    data_taken = 1'b0;

    // History
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    core_low_at[slot]  = core_low_edges;
    core_high_at[slot] = core_high_edges;
    out_valid_at[slot] = ring_out_valid;
    out_word_at[slot]  = ring_out_data;

    // Ring reset: two synchronizer flops and two reset flops hold the
    // output low from the fourth edge after assertion to the fifth edge
    // after release
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_low_run    = ring_low_edges;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000)
        ring_high_edges++;
    end
    quiet    = (!ring_rst_n && ring_low_edges >= 4) ||
               (ring_rst_n && ring_low_run >= 4 && ring_high_edges <= 5);
    dropping = !ring_rst_n || ring_high_edges <= 4;
    if (quiet)
      reset_acted = 1'b1;

    // Unknown outputs
    if (reset_acted && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (reset_acted && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail("ring_out_data is unknown while valid");

    // Output against the word taken one edge before
    if (quiet) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is high during ring reset");
    end else begin
      case (pending_kind)
        WORD_IDLE:
          if (ring_out_valid !== 1'b0)
            fail("idle ring word not forwarded as idle");
        WORD_SAME:
          if (ring_out_valid !== 1'b1 || ring_out_data !== pending_word)
            fail($sformatf("ring word: expected %h, got valid %b word %h",
                           pending_word, ring_out_valid, ring_out_data));
        WORD_TAKEN:
          if (ring_out_valid !== 1'b1 || ring_out_data[15:7] !== pending_word[15:7])
            fail($sformatf("taken header: expected %h with status, got valid %b word %h",
                           pending_word, ring_out_valid, ring_out_data));
        WORD_ANY:
          if (ring_out_valid !== 1'b1)
            fail("fetch data word not forwarded");
        default: ;
      endcase
    end

    // Classify the word that the slice takes at this edge. Words that run
    // on from a ring reset with no idle word between have no known frame
    // boundary at the slice, so check_frame alone judges their frames.
    if (dropping) begin
      pending_kind  = WORD_UNCHECKED;
      data_next     = 1'b0;
      framing_known = (ring_in_valid !== 1'b1);
    end else if (ring_in_valid !== 1'b1) begin
      pending_kind  = WORD_IDLE;
      data_next     = 1'b0;
      framing_known = 1'b1;
    end else if (!framing_known) begin
      pending_kind = WORD_UNCHECKED;
    end else if (data_next) begin
      pending_kind = data_is_fetch ? WORD_ANY : WORD_SAME;
      pending_word = ring_in_data;
      data_next    = 1'b0;
    end else begin
      data_next     = 1'b1;
      data_is_fetch = 1'b0;
      if (ring_in_data[15]) begin
        pending_kind = WORD_SAME;
        pending_word = ring_in_data;
      end else if (ring_in_data[12:7] != 6'd0) begin
        pending_kind = WORD_SAME;
        pending_word = {ring_in_data[15:13], ring_in_data[12:7] - 6'd1, ring_in_data[6:0]};
      end else begin
        pending_kind  = WORD_TAKEN;
        pending_word  = {1'b1, ring_in_data[14:13], 6'd0, 7'd0};
        data_is_fetch = (ring_in_data[14:13] == OP_FETCH);
      end
    end

    // Driver: frames back to back, a header every second ring cycle. The
    // first header waits for the least spacing, or after a ring reset is
    // driven so that the slice takes it at the fifth edge after release.
    if (stream_request && !stream_active) begin
      if (stream_after_reset)
        start = ring_rst_n && ring_high_edges == 4;
      else
        start = ring_rst_n && edge_count >= next_header_edge;
      if (start) begin
        stream_active = 1'b1;
        stream_step   = 0;
        stream_start  = edge_count;
      end
    end
    if (stream_active) begin
      if (stream_step == 2)
        data_taken = 1'b1;
      if (stream_step < 2 * stream_count) begin
        word_valid <= 1'b1;
        word_data  <= stream_step[0] ? frame_data[stream_step / 2]
                                     : frame_header[stream_step / 2];
      end else begin
        word_valid <= 1'b0;
        word_data  <= '0;
      end
      if (stream_step == 2 * stream_count + 2) begin
        next_header_edge = stream_start + 2 * (stream_count - 1) + SPACING;
        for (int index = 0; index < stream_count; index++)
          check_frame(index, stream_start + 2 * index);
        stream_active  = 1'b0;
        stream_request = 1'b0;
      end
      stream_step++;
    end

    edge_count++;
  end

  // The slice takes a header driven at edge h at edge h + 1 and returns it
  // at edge h + 2, followed by the data word.
  task automatic check_frame(input int index, input int header_edge);
    logic [15:0] header;
    logic [15:0] header_back;
    logic [1:0]  op;
    logic [6:0]  status;
    bit          rejected;
    expect_t     in_reset;
    int          back_slot;
    int          taken_slot;

    header      = frame_header[index];
    op          = header[14:13];
    back_slot   = (header_edge + 2) % HISTORY;
    taken_slot  = (header_edge + 1) % HISTORY;
    header_back = out_word_at[back_slot];
    frame_status[index] = '0;
    frame_back[index]   = out_word_at[(back_slot + 1) % HISTORY];

    // A frame for another slice leaves whole, with its hop count one lower
    // or as it was once done, or not at all
    if (header[15] || header[12:7] != 6'd0) begin
      header_back = header[15] ? header : {header[15:13], header[12:7] - 6'd1, header[6:0]};
      if (out_valid_at[back_slot] === 1'b1 && out_word_at[back_slot] !== header_back)
        fail($sformatf("frame %h for another slice left with header %h, expected %h",
                       header, out_word_at[back_slot], header_back));
      if (out_valid_at[(back_slot + 1) % HISTORY] === 1'b1) begin
        if (out_valid_at[back_slot] !== 1'b1)
          fail($sformatf("data word %h of frame %h for another slice left without its header",
                         frame_data[index], header));
        if (frame_back[index] !== frame_data[index])
          fail($sformatf("data word %h of frame %h for another slice left as %h",
                         frame_data[index], header, frame_back[index]));
      end
      return;
    end

    if (out_valid_at[back_slot] !== 1'b1 || header_back[15] !== 1'b1 ||
        header_back[14:13] !== op || header_back[12:7] !== 6'd0) begin
      fail($sformatf("frame %h to address %h not taken: returned valid %b header %h",
                     header, header[6:0], out_valid_at[back_slot], header_back));
      return;
    end
    status   = header_back[6:0];
    rejected = status[STATUS_REJECTED];
    frame_status[index] = status;
    frames_taken++;
    if (rejected)
      frames_rejected++;

    // Core reset as the ring side may see it when the header was taken
    if (core_low_at[taken_slot] >= 4)
      in_reset = EXPECT_SET;
    else if (core_high_at[taken_slot] >= 6)
      in_reset = EXPECT_CLEAR;
    else
      in_reset = EXPECT_ANY;

    if (status[6:5] !== 2'b00)
      fail($sformatf("status %b of frame %h has undefined bits set", status, header));
    if (in_reset == EXPECT_SET && !(status[STATUS_REJECTED] && status[STATUS_CORE_RESET]))
      fail($sformatf("frame %h during core reset: status %b, expected bits 1 and 2", header, status));
    if (in_reset == EXPECT_CLEAR && status[STATUS_CORE_RESET])
      fail($sformatf("frame %h: status %b shows a core reset that is over", header, status));
    if (status[STATUS_CORE_RESET] && !rejected)
      fail($sformatf("frame %h: status %b shows core reset but the frame was not rejected",
                     header, status));
    if (op == OP_RESERVED && !rejected)
      fail($sformatf("frame %h with the reserved op was not rejected", header));

    if (frame_reject[index] == EXPECT_CLEAR && rejected)
      fail($sformatf("frame %h rejected, status %b", header, status));
    if (frame_reject[index] == EXPECT_SET && !rejected)
      fail($sformatf("frame %h accepted, status %b, expected a rejection", header, status));
    if (!rejected && (op == OP_WRITE || op == OP_READ) && !status[STATUS_BUSY])
      fail($sformatf("accepted frame %h does not show busy, status %b", header, status));

    if (!rejected && op != OP_FETCH && sticky_reject != EXPECT_ANY &&
        status[STATUS_STICKY_REJECT] !== (sticky_reject == EXPECT_SET))
      fail($sformatf("frame %h: sticky rejection bit is %b, expected %0d",
                     header, status[STATUS_STICKY_REJECT], sticky_reject));
    if (op != OP_FETCH && sticky_cut != EXPECT_ANY &&
        status[STATUS_STICKY_CUT] !== (sticky_cut == EXPECT_SET))
      fail($sformatf("frame %h: sticky cut-off bit is %b, expected %0d",
                     header, status[STATUS_STICKY_CUT], sticky_cut));

    // Sticky bits after this frame
    if (rejected)
      sticky_reject = EXPECT_SET;
    if (op == OP_FETCH && !rejected) begin
      sticky_reject = EXPECT_CLEAR;
      if (sticky_cut == EXPECT_SET)
        sticky_cut = EXPECT_CLEAR;
    end
  endtask

  // ------------------------------------------------------------------
  // Access server
  // ------------------------------------------------------------------

  // One process serves every access, so callers only post a request. A
  // read is a read frame followed by fetch frames until the slice is no
  // longer busy.
  typedef enum int {
    ACCESS_STREAM,
    ACCESS_READ,
    ACCESS_SETTLE
  } access_t;

  bit          request_pending  = 1'b0;
  access_t     request_kind     = ACCESS_STREAM;
  int          request_count    = 0;
  bit          request_after_reset = 1'b0;
  logic [6:0]  request_address  = '0;
  bit          request_check    = 1'b0;
  logic [15:0] request_expected = '0;
  logic [15:0] request_mask     = '0;
  string       request_name     = "";
  logic [15:0] reply_data       = '0;

  task automatic post(input access_t kind);
    request_kind    = kind;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
  endtask

  initial begin : server
    access_t step;
    int      polls;
    bit      done;

    forever begin
      wait (request_pending == 1'b1);
      step  = request_kind;
      polls = 0;
      done  = 1'b0;
      while (!done) begin
        if (step == ACCESS_STREAM) begin
          stream_count       = request_count;
          stream_after_reset = request_after_reset;
        end else begin
          frame_header[0]    = (step == ACCESS_READ) ? {1'b0, OP_READ, 6'd0, request_address}
                                                     : {1'b0, OP_FETCH, 6'd0, 7'd0};
          frame_data[0]      = 16'h0000;
          frame_reject[0]    = EXPECT_CLEAR;
          stream_count       = 1;
          stream_after_reset = 1'b0;
        end
        stream_request = 1'b1;
        wait (stream_request == 1'b0);

        case (step)
          ACCESS_READ:
            step = ACCESS_SETTLE;
          ACCESS_SETTLE: begin
            polls++;
            if (frame_status[0][STATUS_BUSY] !== 1'b1 || polls >= MAX_POLLS) begin
              done       = 1'b1;
              reply_data = frame_back[0];
              if (frame_status[0][STATUS_BUSY] !== 1'b0)
                fail($sformatf("slice still busy after %0d fetch frames", polls));
            end
          end
          default:
            done = 1'b1;
        endcase
      end
      if (request_kind == ACCESS_READ && request_check &&
          (reply_data & request_mask) !== (request_expected & request_mask))
        fail($sformatf("%s (register %h): read %h, expected %h under mask %h", request_name,
                       request_address, reply_data, request_expected, request_mask));
      request_after_reset = 1'b0;
      request_pending     = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Accesses
  // ------------------------------------------------------------------

  task automatic send_frames(input int count);
    request_count = count;
    post(ACCESS_STREAM);
  endtask

  task automatic frame(input logic [1:0] op, input logic [6:0] address,
                       input logic [15:0] data, input expect_t reject,
                       output logic [6:0] status, output logic [15:0] back);
    frame_header[0] = {1'b0, op, 6'd0, address};
    frame_data[0]   = data;
    frame_reject[0] = reject;
    send_frames(1);
    status = frame_status[0];
    back   = frame_back[0];
  endtask

  // A frame for another slice, or one already done
  task automatic pass(input logic [15:0] header, input logic [15:0] data);
    frame_header[0] = header;
    frame_data[0]   = data;
    frame_reject[0] = EXPECT_ANY;
    send_frames(1);
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    frame_header[0] = {1'b0, OP_WRITE, 6'd0, address};
    frame_data[0]   = data;
    frame_reject[0] = EXPECT_CLEAR;
    send_frames(1);
  endtask

  // Fetch until the slice is no longer busy
  task automatic settle(output logic [15:0] data);
    post(ACCESS_SETTLE);
    data = reply_data;
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    request_address = address;
    request_check   = 1'b0;
    post(ACCESS_READ);
    data = reply_data;
  endtask

  task automatic check(input logic [6:0] address, input logic [15:0] expected,
                       input logic [15:0] mask, input string name);
    request_address  = address;
    request_check    = 1'b1;
    request_expected = expected;
    request_mask     = mask;
    request_name     = name;
    post(ACCESS_READ);
  endtask

  // ------------------------------------------------------------------
  // Ring reset
  // ------------------------------------------------------------------

  task automatic assert_reset();
    reset_level = 1'b0;
  endtask

  // Asserted between edges and released 2 ns after an edge
  task automatic pulse_reset(input int low_edges);
    @(posedge ring_clk);
    #3;
    reset_level = 1'b0;
    repeat (low_edges)
      @(posedge ring_clk);
    #2;
    reset_level      = 1'b1;
    next_header_edge = 0;
    sticky_reject    = EXPECT_CLEAR;
    sticky_cut       = EXPECT_CLEAR;
  endtask

  // A frame in the first ring cycle after a ring reset ends
  task automatic first_frame_after_reset(input logic [1:0] op, input logic [6:0] address,
                                         input logic [15:0] data,
                                         output logic [6:0] status, output logic [15:0] back);
    frame_header[0]     = {1'b0, op, 6'd0, address};
    frame_data[0]       = data;
    frame_reject[0]     = EXPECT_CLEAR;
    request_after_reset = 1'b1;
    send_frames(1);
    status = frame_status[0];
    back   = frame_back[0];
  endtask

endmodule
