// Sizes and layouts shared by the camera, merge and top.
package hymettus_pkg;

  // LINK AND LINE LIMITS
  localparam int MAX_LINE_PIXELS = 4096;
  localparam int MAX_LINE_BYTES = 8192;
  localparam int LENGTH_BITS = 14;

  // CAMERA LINE BUFFER
  localparam int BUFFER_ROWS = 1024;
  localparam int TAG_ENTRIES = 16;
  localparam int CAMERA_ROW_LATENCY = 3;   // row_grant in to row_valid out, at the camera ports

  // MERGE
  localparam int HEAD_DEPTH = 8;           // tag credits per camera, covers the 7-cycle credit loop
  localparam int ROW_LATENCY = 7;          // merge grant register to merge row input register
  localparam int STAGING_ROWS = 512;
  localparam int DESCRIPTOR_ENTRIES = 256;
  localparam int MAX_OUTSTANDING_BURSTS = 32;

  // TIME
  localparam int EPOCH_BITS = 4;

  // TAG LAYOUT
  localparam int TAG_BITS = 120;
  localparam int TAG_TIME_LSB = 0;
  localparam int TAG_ENCODER_LSB = 64;
  localparam int TAG_LENGTH_LSB = 96;
  localparam int TAG_EPOCH_LSB = 110;
  localparam int TAG_STATUS_LSB = 114;
  localparam int TAG_STATUS_BITS = 6;

  // TAG STATUS BITS
  localparam int STATUS_TIME_INVALID = 0;
  localparam int STATUS_MONO12 = 1;
  localparam int STATUS_WINDOWED = 2;
  localparam int STATUS_BINNED = 3;

  // DESCRIPTOR LAYOUT
  localparam int DESC_TIME_LSB = 0;
  localparam int DESC_ENCODER_LSB = 48;
  localparam int DESC_OFFSET_LSB = 80;
  localparam int DESC_LENGTH_LSB = 104;
  localparam int DESC_CAMERA_LSB = 118;
  localparam int DESC_STATUS_LSB = 120;
  localparam int DESC_STATUS_AGED = 6;
  localparam int DESC_STATUS_STALE_EPOCH = 7;

  // SCAN CHAINS
  localparam int CAMERA_SCAN_CHAINS = 6;
  localparam int MERGE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = 4 * CAMERA_SCAN_CHAINS + MERGE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
