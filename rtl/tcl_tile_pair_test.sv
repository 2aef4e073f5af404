module tcl_tile_pair_test
  import tcl_pkg::*;
(
  input  logic [TIME_BITS-1:0]   cluster_time,
  input  logic [ANGLE_BITS-1:0]  cluster_phi,
  input  logic [ANGLE_BITS-1:0]  cluster_eta,
  input  logic [TIME_BITS-1:0]   track_time,
  input  logic [ANGLE_BITS-1:0]  track_phi,
  input  logic [ANGLE_BITS-1:0]  track_eta,
  input  logic [WINDOW_BITS-1:0] time_window,
  input  logic [WINDOW_BITS-1:0] phi_window,
  input  logic [WINDOW_BITS-1:0] eta_window,
  output logic                   compatible,
  output logic [WINDOW_BITS-1:0] time_offset,
  output logic                   time_negative
);

  // a negative difference is tested in one's complement, one below its
  // magnitude. appending the sign below the magnitude and a 1 below the window
  // lets one compare cover both signs without a negate.

  // eta, signed
  logic [ANGLE_BITS:0]   eta_delta;
  logic                  eta_sign;
  logic [ANGLE_BITS-1:0] eta_magnitude;
  logic                  eta_inside;

  assign eta_delta = {cluster_eta[ANGLE_BITS-1], cluster_eta} - {track_eta[ANGLE_BITS-1], track_eta};
  assign eta_sign = eta_delta[ANGLE_BITS];
  assign eta_magnitude = eta_delta[ANGLE_BITS-1:0] ^ {ANGLE_BITS{eta_sign}};
  assign eta_inside = {eta_magnitude, eta_sign} < {eta_window, 1'b1};

  // phi, wraps at a full turn
  logic [ANGLE_BITS-1:0] phi_delta;
  logic                  phi_sign;
  logic [ANGLE_BITS-2:0] phi_magnitude;
  logic                  phi_inside;

  assign phi_delta = cluster_phi - track_phi;
  assign phi_sign = phi_delta[ANGLE_BITS-1];
  assign phi_magnitude = phi_delta[ANGLE_BITS-2:0] ^ {(ANGLE_BITS-1){phi_sign}};
  assign phi_inside = {1'b0, phi_magnitude, phi_sign} < {phi_window, 1'b1};

  // time, unsigned
  // with a 12-bit window the upper bits of a near difference only repeat the
  // sign. they are checked beside the 12-bit compare rather than in front of it.
  logic [TIME_BITS:0]     time_delta;
  logic                   time_sign;
  logic                   time_near;
  logic [WINDOW_BITS-1:0] time_magnitude;
  logic                   time_inside;

  assign time_delta = {1'b0, cluster_time} - {1'b0, track_time};
  assign time_sign = time_delta[TIME_BITS];
  assign time_near = time_delta[TIME_BITS-1:WINDOW_BITS] == {(TIME_BITS-WINDOW_BITS){time_sign}};
  assign time_magnitude = time_delta[WINDOW_BITS-1:0] ^ {WINDOW_BITS{time_sign}};
  assign time_inside = time_near & ({time_magnitude, time_sign} < {time_window, 1'b1});

  assign compatible = eta_inside & phi_inside & time_inside;

  // abs(dt) is time_offset + time_negative. the increment is left to the next
  // cycle to keep it out of this stage, and 12 bits hold it for a compatible pair
  assign time_offset = time_magnitude;
  assign time_negative = time_sign;

endmodule
