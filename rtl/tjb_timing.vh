// Window cycles of the reservation table, shared by every scheduled unit.
localparam integer WIN_LAST           = 503;
localparam integer PULL_CYCLE         = 8;
localparam integer STREAM_PRE         = 4;
localparam integer STREAM_PASS0       = 12;
localparam integer STREAM_PASS_STRIDE = 40;
localparam integer STREAM_LATENCY     = 4;
localparam integer PARAM_READ         = 30;
localparam integer NODE_START         = 56;
localparam integer NODE_GROUP         = 36;
localparam integer EDGE_START         = 128;
localparam integer EDGE_GROUP         = 44;
localparam integer LOAD_START         = 84;
localparam integer SUM_START          = 208;
localparam integer SNAP_CYCLE         = 160;
localparam integer JET_READ           = 176;
localparam integer JET_OUT            = 254;
localparam integer RAM_LATENCY        = 3;
