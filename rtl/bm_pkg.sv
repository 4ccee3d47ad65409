// Shared sizes and field widths of the buffer manager.
package bm_pkg;

  // SIZING
  parameter int QUEUE_DEPTH = 4;  // request queues and return FIFOs, 3 to 6

  // BUFFERS
  parameter int BEAT_BITS = 256;
  parameter int BANKS = 4;
  parameter int BUFFER_ID_BITS = 10;
  parameter int INDEX_BITS = 8;
  parameter int RINGS = 32;
  parameter int RING_BITS = 5;
  parameter int MAX_BEATS = 128;  // 4096 bytes

  // CREDITS
  parameter int FREE_CREDITS = 2;  // per reader and bank
  parameter int ALLOC_CREDITS = 4;  // free indices a bank may have at the top
  parameter int LINK_TAG_BITS = 3;

  // DESCRIPTOR
  typedef struct packed {
    logic [6:0] reserved;
    logic [4:0] ring;
    logic [11:0] length_minus_one;
    logic [9:0] buffer3;
    logic [9:0] buffer2;
    logic [9:0] buffer1;
    logic [9:0] buffer0;
  } descriptor_t;

  // RING STATE TABLE WORD
  typedef struct packed {
    logic [15:0] dropped;
    logic [18:0] admitted;
    logic [10:0] quota;
  } ring_state_t;

endpackage
