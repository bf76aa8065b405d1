package pcl_pkg;

  // slot kinds in the control pipeline
  typedef enum logic [1:0] {
    SLOT_NONE  = 2'd0,
    SLOT_HDR   = 2'd1,
    SLOT_TABLE = 2'd2,
    SLOT_IDLE  = 2'd3
  } slot_t;

  // staged table commands
  typedef enum logic [2:0] {
    CMD_L1      = 3'd0,
    CMD_L2      = 3'd1,
    CMD_RULE    = 3'd2,
    CMD_PROFILE = 3'd3,
    CMD_STATE   = 3'd4,
    CMD_SWITCH  = 3'd5
  } cmd_t;

  // policer operations at slice select
  typedef enum logic [2:0] {
    POL_NONE    = 3'd0,
    POL_METER   = 3'd1,
    POL_IDLE    = 3'd2,
    POL_PROFILE = 3'd3,
    POL_STATE   = 3'd4
  } pol_op_t;

  localparam int NUM_MACROS = 23;

endpackage
