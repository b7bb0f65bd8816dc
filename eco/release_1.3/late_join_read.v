// The late-join change of one lane's read side, as logic between the
// registers of the released partition. Register outputs come from QN pins,
// so every such input is the complement of its register.
module late_join_read (
  input  wire [2:0] state_n,
  input  wire [2:0] state_d,
  input  wire stale_n,
  input  wire stopped_n,
  input  wire overflow_n,
  input  wire request_n,
  input  wire [1:0] handshake_n,
  input  wire [2:0] settle_n,
  input  wire [7:0] drop_last_n,
  input  wire [7:0] drop_seen_n,
  input  wire lane_enable_n,
  input  wire running,
  input  wire d1_valid_n,
  input  wire d1_seek_n,
  input  wire marker_n,
  input  wire d1_valid_d,
  input  wire leave_d,
  input  wire release_lane,
  input  wire [6:0] wptr_n,
  input  wire [6:0] rptr_d,
  input  wire [5:0] raddr,
  output wire [2:0] state_d_new,
  output wire [6:0] rptr_d_new,
  output wire [5:0] raddr_new,
  output wire d1_valid_d_new,
  output wire leave_d_new,
  output wire stale_d
);

  wire [2:0] state = ~state_n;
  wire stale = ~stale_n;
  wire seek = state == 3'd1;
  wire parked = state == 3'd2;
  wire run = handshake_n == 2'b01 && request_n;
  wire go = running && run && !lane_enable_n;
  wire word_dropped = request_n && settle_n == 3'b111 && drop_last_n != drop_seen_n;
  wire seek_park = !d1_valid_n && !d1_seek_n && !marker_n;
  wire flush_address = run && !lane_enable_n && seek && stale && stopped_n;
  wire flush = running && flush_address;
  wire unpark = go && stale && (parked || (seek && seek_park));

  assign state_d_new = unpark ? 3'd1 : state_d;
  assign rptr_d_new = flush ? ~wptr_n : rptr_d;
  // the memory's address pins keep a strong driver, one gate after the old one
  genvar bit_index;
  for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_address
    AO22x2_ASAP7_75t_L u_select (
      .A1(raddr[bit_index]),
      .A2(!flush_address),
      .B1(!wptr_n[bit_index]),
      .B2(flush_address),
      .Y(raddr_new[bit_index])
    );
  end
  assign d1_valid_d_new = d1_valid_d && !flush;
  assign leave_d_new = leave_d || (running && release_lane && stale);
  assign stale_d = go && ((word_dropped && !overflow_n && (seek || parked)) || (stale && !flush));

endmodule
