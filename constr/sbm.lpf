# ===================================================================
# sbm.lpf : pins, I/O standards and clocks for LFE5U-85F CABGA554
# ===================================================================

# ---- bank supplies ------------------------------------------------
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# ===================================================================
# ref clock domain (25 MHz) and reset
# ===================================================================
LOCATE COMP "ref_clk" SITE "A12";
LOCATE COMP "reset_n" SITE "A13";
IOBUF  PORT "ref_clk" IO_TYPE=LVCMOS33;
IOBUF  PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
FREQUENCY PORT "ref_clk" 25 MHZ;

# ---- core clock, grade 8 (95 MHz on grade 7, set by pnr.sh) -----
FREQUENCY NET "clk_core" 105 MHZ;

# ===================================================================
# rx clock domain: inbound link, bank 6
# ===================================================================
# The word-clock pair is read as a ninth data lane through DELAYF and
# IDDR71B, and the rx clocks come from the reference, so the pin carries
# no clock constraint. It stays on the lower-left PLL input pair, a C/D
# pair, which the forwarded-clock build (SBM_RX_FWD_PLL) feeds to the PLL.
FREQUENCY NET  "clk_rx"   80 MHZ;
FREQUENCY NET  "eclk_rx"  280 MHZ;
LOCATE COMP "rx_clk_p"     SITE "W2";
LOCATE COMP "rx_data_p[0]" SITE "V3";
LOCATE COMP "rx_data_p[1]" SITE "V1";
LOCATE COMP "rx_data_p[2]" SITE "U1";
LOCATE COMP "rx_data_p[3]" SITE "P2";
LOCATE COMP "rx_data_p[4]" SITE "T2";
LOCATE COMP "rx_data_p[5]" SITE "T3";
LOCATE COMP "rx_data_p[6]" SITE "R3";
LOCATE COMP "rx_data_p[7]" SITE "W4";
IOBUF  PORT "rx_clk_p"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "rx_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# ===================================================================
# tx clock domain: outbound link, bank 2
# ===================================================================
# True LVDS outputs on the A pins of A/B pairs.
FREQUENCY NET "clk_tx"  80 MHZ;
FREQUENCY NET "eclk_tx" 280 MHZ;
LOCATE COMP "tx_clk_p"     SITE "F25";
LOCATE COMP "tx_data_p[0]" SITE "D23";
LOCATE COMP "tx_data_p[1]" SITE "D25";
IOBUF  PORT "tx_clk_p"     IO_TYPE=LVDS;
IOBUF  PORT "tx_data_p[0]" IO_TYPE=LVDS;
IOBUF  PORT "tx_data_p[1]" IO_TYPE=LVDS;

# ===================================================================
# sdram clock domain: channel A, banks 0 and 1
# ===================================================================
FREQUENCY NET "clk_sdram"       125 MHZ;
FREQUENCY NET "clk_sdram_cap_a" 125 MHZ;
FREQUENCY NET "clk_sdram_cap_b" 125 MHZ;

# ---- data and masks -----------------------------------------------
LOCATE COMP "sdram_a_dq[0]"  SITE "A2";
LOCATE COMP "sdram_a_dq[1]"  SITE "A3";
LOCATE COMP "sdram_a_dq[2]"  SITE "B4";
LOCATE COMP "sdram_a_dq[3]"  SITE "A4";
LOCATE COMP "sdram_a_dq[4]"  SITE "D5";
LOCATE COMP "sdram_a_dq[5]"  SITE "C5";
LOCATE COMP "sdram_a_dq[6]"  SITE "E6";
LOCATE COMP "sdram_a_dq[7]"  SITE "D6";
LOCATE COMP "sdram_a_dq[8]"  SITE "C6";
LOCATE COMP "sdram_a_dq[9]"  SITE "B6";
LOCATE COMP "sdram_a_dq[10]" SITE "A5";
LOCATE COMP "sdram_a_dq[11]" SITE "A6";
LOCATE COMP "sdram_a_dq[12]" SITE "A8";
LOCATE COMP "sdram_a_dq[13]" SITE "A9";
LOCATE COMP "sdram_a_dq[14]" SITE "B8";
LOCATE COMP "sdram_a_dq[15]" SITE "C8";
LOCATE COMP "sdram_a_dq[16]" SITE "E8";
LOCATE COMP "sdram_a_dq[17]" SITE "D8";
LOCATE COMP "sdram_a_dq[18]" SITE "D9";
LOCATE COMP "sdram_a_dq[19]" SITE "C9";
LOCATE COMP "sdram_a_dq[20]" SITE "E10";
LOCATE COMP "sdram_a_dq[21]" SITE "D10";
LOCATE COMP "sdram_a_dq[22]" SITE "C10";
LOCATE COMP "sdram_a_dq[23]" SITE "B10";
LOCATE COMP "sdram_a_dq[24]" SITE "A10";
LOCATE COMP "sdram_a_dq[25]" SITE "A11";
LOCATE COMP "sdram_a_dq[26]" SITE "C11";
LOCATE COMP "sdram_a_dq[27]" SITE "B11";
LOCATE COMP "sdram_a_dq[28]" SITE "E11";
LOCATE COMP "sdram_a_dq[29]" SITE "D11";
LOCATE COMP "sdram_a_dq[30]" SITE "E13";
LOCATE COMP "sdram_a_dq[31]" SITE "E14";
LOCATE COMP "sdram_a_dqm[0]" SITE "D13";
LOCATE COMP "sdram_a_dqm[1]" SITE "D14";
LOCATE COMP "sdram_a_dqm[2]" SITE "C13";
LOCATE COMP "sdram_a_dqm[3]" SITE "C14";
IOBUF  PORT "sdram_a_dq[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ---- clock, command and address -----------------------------------
LOCATE COMP "sdram_a_clk"   SITE "B13";
LOCATE COMP "sdram_a_cke"   SITE "B14";
LOCATE COMP "sdram_a_cs_n"  SITE "A14";
LOCATE COMP "sdram_a_ras_n" SITE "A15";
LOCATE COMP "sdram_a_cas_n" SITE "D16";
LOCATE COMP "sdram_a_we_n"  SITE "E16";
LOCATE COMP "sdram_a_ba[0]" SITE "B16";
LOCATE COMP "sdram_a_ba[1]" SITE "C16";
LOCATE COMP "sdram_a_a[0]"  SITE "A16";
LOCATE COMP "sdram_a_a[1]"  SITE "A17";
LOCATE COMP "sdram_a_a[2]"  SITE "B17";
LOCATE COMP "sdram_a_a[3]"  SITE "C17";
LOCATE COMP "sdram_a_a[4]"  SITE "D17";
LOCATE COMP "sdram_a_a[5]"  SITE "E17";
LOCATE COMP "sdram_a_a[6]"  SITE "C18";
LOCATE COMP "sdram_a_a[7]"  SITE "D18";
LOCATE COMP "sdram_a_a[8]"  SITE "E19";
LOCATE COMP "sdram_a_a[9]"  SITE "D19";
LOCATE COMP "sdram_a_a[10]" SITE "C19";
LOCATE COMP "sdram_a_a[11]" SITE "B19";
LOCATE COMP "sdram_a_a[12]" SITE "A18";
IOBUF  PORT "sdram_a_clk"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_cke"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_cs_n"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_we_n"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_a_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ===================================================================
# sdram clock domain: channel B, banks 4 and 3
# ===================================================================

# ---- data and masks -----------------------------------------------
LOCATE COMP "sdram_b_dq[0]"  SITE "AA22";
LOCATE COMP "sdram_b_dq[1]"  SITE "AA23";
LOCATE COMP "sdram_b_dq[2]"  SITE "AB24";
LOCATE COMP "sdram_b_dq[3]"  SITE "AA24";
LOCATE COMP "sdram_b_dq[4]"  SITE "AB25";
LOCATE COMP "sdram_b_dq[5]"  SITE "AA25";
LOCATE COMP "sdram_b_dq[6]"  SITE "AE25";
LOCATE COMP "sdram_b_dq[7]"  SITE "AD25";
LOCATE COMP "sdram_b_dq[8]"  SITE "AF25";
LOCATE COMP "sdram_b_dq[9]"  SITE "AE26";
LOCATE COMP "sdram_b_dq[10]" SITE "AD26";
LOCATE COMP "sdram_b_dq[11]" SITE "AC26";
LOCATE COMP "sdram_b_dq[12]" SITE "AB26";
LOCATE COMP "sdram_b_dq[13]" SITE "AA26";
LOCATE COMP "sdram_b_dq[14]" SITE "W26";
LOCATE COMP "sdram_b_dq[15]" SITE "V24";
LOCATE COMP "sdram_b_dq[16]" SITE "T26";
LOCATE COMP "sdram_b_dq[17]" SITE "U26";
LOCATE COMP "sdram_b_dq[18]" SITE "U25";
LOCATE COMP "sdram_b_dq[19]" SITE "V26";
LOCATE COMP "sdram_b_dq[20]" SITE "R26";
LOCATE COMP "sdram_b_dq[21]" SITE "T25";
LOCATE COMP "sdram_b_dq[22]" SITE "P26";
LOCATE COMP "sdram_b_dq[23]" SITE "P25";
LOCATE COMP "sdram_b_dq[24]" SITE "P24";
LOCATE COMP "sdram_b_dq[25]" SITE "R24";
LOCATE COMP "sdram_b_dq[26]" SITE "U24";
LOCATE COMP "sdram_b_dq[27]" SITE "T24";
LOCATE COMP "sdram_b_dq[28]" SITE "W21";
LOCATE COMP "sdram_b_dq[29]" SITE "W22";
LOCATE COMP "sdram_b_dq[30]" SITE "V21";
LOCATE COMP "sdram_b_dq[31]" SITE "W23";
LOCATE COMP "sdram_b_dqm[0]" SITE "U23";
LOCATE COMP "sdram_b_dqm[1]" SITE "U21";
LOCATE COMP "sdram_b_dqm[2]" SITE "U22";
LOCATE COMP "sdram_b_dqm[3]" SITE "V23";
IOBUF  PORT "sdram_b_dq[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ---- clock, command and address -----------------------------------
LOCATE COMP "sdram_b_ba[0]" SITE "K26";
LOCATE COMP "sdram_b_ba[1]" SITE "M26";
LOCATE COMP "sdram_b_clk"   SITE "L25";
LOCATE COMP "sdram_b_cke"   SITE "L24";
LOCATE COMP "sdram_b_cs_n"  SITE "K24";
LOCATE COMP "sdram_b_ras_n" SITE "J26";
LOCATE COMP "sdram_b_cas_n" SITE "K25";
LOCATE COMP "sdram_b_we_n"  SITE "H26";
LOCATE COMP "sdram_b_a[0]"  SITE "T23";
LOCATE COMP "sdram_b_a[1]"  SITE "R21";
LOCATE COMP "sdram_b_a[2]"  SITE "T22";
LOCATE COMP "sdram_b_a[3]"  SITE "R23";
LOCATE COMP "sdram_b_a[4]"  SITE "N23";
LOCATE COMP "sdram_b_a[5]"  SITE "P21";
LOCATE COMP "sdram_b_a[6]"  SITE "P22";
LOCATE COMP "sdram_b_a[7]"  SITE "P23";
LOCATE COMP "sdram_b_a[8]"  SITE "M24";
LOCATE COMP "sdram_b_a[9]"  SITE "N24";
LOCATE COMP "sdram_b_a[10]" SITE "N25";
LOCATE COMP "sdram_b_a[11]" SITE "N26";
LOCATE COMP "sdram_b_a[12]" SITE "L26";
IOBUF  PORT "sdram_b_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_clk"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_cke"   IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_cs_n"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_we_n"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF  PORT "sdram_b_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
