# ===================================================================
# sbm.cdc : clock-crossing rules of the coprocessor image
# ===================================================================

# ---- clock names --------------------------------------------------
clock ref      ref_clk
clock core     clk_core
clock sdram    clk_sdram
clock cap_a    clk_sdram_cap_a
clock cap_b    clk_sdram_cap_b
clock rx       clk_rx
clock eclk_rx  eclk_rx
clock tx       clk_tx
clock eclk_tx  eclk_tx

# ---- synchronizers ------------------------------------------------
# kind    from  to  capture module    launch register       capture register              note
gray      *     *   sbm_sync.v        {inst}.*wr_*          {inst}.*sync_wr_ptr.chain[0]  "write pointer"
gray      *     *   sbm_sync.v        {inst}.*rd_*          {inst}.*sync_rd_ptr.chain[0]  "read pointer"
bus       *     *   sbm_bus_sync.v    {inst}.held           *                             "held value"
fifo      *     *   -                 {inst}.ram.mem*       {inst}.ram.*                  "FIFO storage"
two-flop  *     *   sbm_sync.v        *                     *.chain[0]                    "level"
reset     *     *   sbm_reset_sync.v  *                     *                             "reset release"

# ---- fixed phase, sdram PLL ---------------------------------------
# The sdram reset is released into the capture registers untimed, which
# is safe because their inputs hold the reset value for several clocks.
release   sdram  cap_a  -       *       *        "sdram reset into the DQ registers"
release   sdram  cap_b  -       *       *        "sdram reset into the DQ registers"

# The DELAYF controls of the calibration enter the DQ I/O cells untimed.
# They change only while no read data is in flight, and each MOVE is
# held for a whole sdram clock.
exception sdram  cap_a  -  *.calibrate.delay_*  *$IOL  "DELAYF controls of the calibration"
exception sdram  cap_b  -  *.calibrate.delay_*  *$IOL  "DELAYF controls of the calibration"

# kind    from   to     module  launch  capture  note
phase     sdram  cap_a  -       *       *        "write data and DQ registers"
phase     cap_a  sdram  -       *       *        "read data"
phase     sdram  cap_b  -       *       *        "write data and DQ registers"
phase     cap_b  sdram  -       *       *        "read data"

# ---- exceptions ---------------------------------------------------
exception core  sdram    -  *.write_buffer.mem*        *.write_buffer.mem*     "read only after its block descriptor has crossed"
exception ref   control  -  clocks.*_start.stop        clocks.*_eclk_sync/STOP "edge clock stop, ECLKSYNCB resynchronizes it"
exception ref   control  -  clocks.*_start.phy_rst     clocks.*_divider/RST    "released while the edge clock is stopped"
exception ref   rx       -  clocks.rx_start.phy_rst    *$IOL                   "gearing reset, released while the edge clock is stopped"
exception ref   tx       -  clocks.tx_start.phy_rst    *$IOL                   "gearing reset, released while the edge clock is stopped"
