module slrx_tb_sink #(
  parameter string NAME = "stream",
  parameter int    DATA_W = 48,
  parameter int    USER_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  int                edge_count,

  input  logic [DATA_W-1:0] tdata,
  input  logic              tvalid,
  output logic              tready,
  input  logic              tlast,
  input  logic [USER_W-1:0] tuser
);

  localparam int BEAT_W = 1 + USER_W + DATA_W;

  // EXPECTED BEATS
  // Each beat carries the tag of its subframe, so that a reset can drop the
  // rest of one subframe.
  logic [BEAT_W-1:0] expected [$];
  int                expected_tag [$];

  int errors = 0;
  int received = 0;
  int abort_tag = -1;          // this subframe may end early, with an abort beat if a packet is open
  bit packet_open = 1'b0;
  bit aborted = 1'b0;          // an abort beat closed the open packet
  int last_edge = 0;           // edge that took the last beat
  real last_ns = 0.0;
  bit level = 1'b1;            // tready unless stalled
  int stall_percent = 0;       // tready low in this share of cycles
  int print_limit = 8;

  logic [BEAT_W-1:0] held_beat;
  bit                held = 1'b0;

  initial begin
    tready = 1'b0;
  end

  function automatic void push(input logic [BEAT_W-1:0] beat, input int tag);
    expected.push_back(beat);
    expected_tag.push_back(tag);
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  // Drops the expected beats of one subframe that have not arrived.
  function automatic int drop(input int tag);
    logic [BEAT_W-1:0] kept [$];
    int                kept_tag [$];
    int                dropped;

    dropped = 0;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected_tag[i] == tag) begin
        dropped++;
      end else begin
        kept.push_back(expected[i]);
        kept_tag.push_back(expected_tag[i]);
      end
    end
    expected = kept;
    expected_tag = kept_tag;
    return dropped;
  endfunction

  // Ends a subframe that was aborted: the beats that came must have been a
  // prefix of its expected beats, and an open packet must have been closed.
  function automatic int end_abort();
    int dropped;

    if (packet_open && !aborted) begin
      report("aborted subframe left its packet open");
    end
    dropped = drop(abort_tag);
    abort_tag = -1;
    aborted = 1'b0;
    return dropped;
  endfunction

  function automatic void clear();
    expected.delete();
    expected_tag.delete();
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= print_limit) begin
      $display("ERROR %0t: %s %s", $realtime, NAME, message);
    end
  endfunction

  // CHECK EVERY EDGE
  always @(posedge clk) begin
    logic [BEAT_W-1:0] beat;

    beat = {tlast, tuser, tdata};
    if (!rst_n) begin
      packet_open = 1'b0;
    end

    // a waiting beat holds
    if (held && rst_n) begin
      if (tvalid !== 1'b1) begin
        report("tvalid fell before tready");
      end else if (beat !== held_beat) begin
        report($sformatf("beat changed while waiting, %h to %h", held_beat, beat));
      end
    end
    held = 1'b0;

    if (tvalid === 1'b1 && tready && USER_W > 1 && tuser[1 % USER_W] === 1'b1 && abort_tag >= 0
        && expected.size() > 0 && expected_tag[0] == abort_tag) begin
      if (!packet_open || tlast !== 1'b1 || tdata !== '0) begin
        report($sformatf("abort beat %h with %s packet open", beat, packet_open ? "a" : "no"));
      end
      aborted = 1'b1;
      packet_open = 1'b0;
      void'(drop(abort_tag));
      received++;
      last_edge = edge_count;
      last_ns = $realtime;
    end else if (tvalid === 1'b1 && tready) begin
      if (USER_W > 1) begin
        packet_open = (packet_open || tuser[0] === 1'b1) && tlast !== 1'b1;
      end
      if (expected.size() == 0) begin
        report($sformatf("unexpected beat %h after %0d beats", beat, received));
      end else begin
        if (beat !== expected[0]) begin
          report($sformatf("beat %0d is %h, expected %h", received, beat, expected[0]));
        end
        void'(expected.pop_front());
        void'(expected_tag.pop_front());
      end
      received++;
      last_edge = edge_count;
      last_ns = $realtime;
    end else if (tvalid === 1'b1 && rst_n) begin
      held = 1'b1;
      held_beat = beat;
    end
  end

  // READY
  // Driven at the falling edge, like every input of the bench, and low while
  // the core is in reset, where a valid means nothing.
  always @(negedge clk) begin
    if (!level || !rst_n) begin
      tready = 1'b0;
    end else if (stall_percent == 0) begin
      tready = 1'b1;
    end else begin
      tready = $urandom_range(99) >= stall_percent;
    end
  end

endmodule
