// Medick-DPC shared parameters
package dpc_pkg;

  // Horizontal interpolator taps (2, 4 or 6)
  parameter int HTAPS = 2;

  // Line geometry of one lane
  parameter int LANE_PIXELS = 256;
  parameter int LINE_BEATS = 128;
  parameter int LINE_WORDS = 32;
  parameter int BUFFER_LINES = 32;

  // Shift format, 1/64 pixel two's complement
  parameter int SHIFT_BITS = 10;

  // Patch staging
  parameter int STAGING_SLOTS = 8;

endpackage
