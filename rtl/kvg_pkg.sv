// Build parameters shared by the Omsk-KVG units.
package kvg_pkg;
`ifdef KVG_LANES
  parameter int LANES = `KVG_LANES;                           // 16 or 32
`else
  parameter int LANES = 16;
`endif
  parameter int TOKEN_CYCLES = (128 / LANES > 4) ? 128 / LANES : 4;
  parameter int SLOTS = 8;
  parameter int DESCRIPTORS = 16;
  parameter int SCORE_LATENCY = 16;
endpackage
