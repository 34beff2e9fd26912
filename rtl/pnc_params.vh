// Lane sizing
localparam integer FOLD = 4;
localparam integer SUBCARRIERS = 792;
localparam integer RBS = 66;
localparam integer SYMBOLS_PER_SLOT = 14;
localparam integer LANE_CHAINS = 12;
localparam integer EST_CHAINS = 10;
localparam integer TOP_CHAINS = 8;

// Supported folds. Four cycles carry the four filter parts and apply terms of a
// subcarrier, and the readout gap counter holds FOLD - 1 in three bits.
localparam integer FOLD_MIN = 4;
localparam integer FOLD_MAX = 8;
