// ----------------------------------------------------------------------
// fe_nco.sv
// Phase accumulator with quarter-wave sine table
// ----------------------------------------------------------------------

module fe_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration and command
  input  logic        cfg_enable,
  input  logic        restart,
  output logic        restart_ack,
  output logic        busy,

  // samples in
  input  logic [23:0] fe_data,
  input  logic        fe_valid,
  input  logic [31:0] nco_step,

  // samples with their phase
  output logic        nco_valid,
  output logic [11:0] nco_i,
  output logic [11:0] nco_q,
  output logic [11:0] nco_cos,
  output logic [11:0] nco_sin
);

  // ----------------------------------------------------------------------
  // Quarter-wave table
  // ----------------------------------------------------------------------

  // round(2047 * sin(pi * j / 512)), j = 0 to 256
  localparam logic [10:0] SINE_TABLE [257] = '{
       0,   13,   25,   38,   50,   63,   75,   88,  100,  113,  126,  138,  151,  163,  176,  188,
     201,  213,  226,  238,  251,  263,  275,  288,  300,  313,  325,  338,  350,  362,  375,  387,
     399,  412,  424,  436,  449,  461,  473,  485,  497,  510,  522,  534,  546,  558,  570,  582,
     594,  606,  618,  630,  642,  654,  666,  678,  690,  701,  713,  725,  737,  748,  760,  772,
     783,  795,  807,  818,  830,  841,  852,  864,  875,  887,  898,  909,  920,  932,  943,  954,
     965,  976,  987,  998, 1009, 1020, 1031, 1042, 1052, 1063, 1074, 1085, 1095, 1106, 1116, 1127,
    1137, 1148, 1158, 1168, 1179, 1189, 1199, 1209, 1219, 1229, 1239, 1249, 1259, 1269, 1279, 1289,
    1299, 1308, 1318, 1328, 1337, 1347, 1356, 1365, 1375, 1384, 1393, 1402, 1411, 1421, 1430, 1439,
    1447, 1456, 1465, 1474, 1483, 1491, 1500, 1508, 1517, 1525, 1533, 1542, 1550, 1558, 1566, 1574,
    1582, 1590, 1598, 1606, 1614, 1621, 1629, 1637, 1644, 1652, 1659, 1666, 1674, 1681, 1688, 1695,
    1702, 1709, 1716, 1723, 1729, 1736, 1743, 1749, 1756, 1762, 1769, 1775, 1781, 1787, 1793, 1799,
    1805, 1811, 1817, 1823, 1828, 1834, 1840, 1845, 1850, 1856, 1861, 1866, 1871, 1876, 1881, 1886,
    1891, 1896, 1901, 1905, 1910, 1914, 1919, 1923, 1927, 1932, 1936, 1940, 1944, 1948, 1951, 1955,
    1959, 1962, 1966, 1969, 1973, 1976, 1979, 1983, 1986, 1989, 1992, 1994, 1997, 2000, 2003, 2005,
    2008, 2010, 2012, 2015, 2017, 2019, 2021, 2023, 2025, 2027, 2028, 2030, 2032, 2033, 2035, 2036,
    2037, 2038, 2039, 2040, 2041, 2042, 2043, 2044, 2045, 2045, 2046, 2046, 2046, 2047, 2047, 2047,
    2047
  };

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  logic        accept;
  logic        sample_valid_q;
  logic [23:0] sample_q;
  logic        gclk_input;

  assign accept = fe_valid & cfg_enable & ~restart;

  hs_clock_gate u_lgate_input (
    .clk_in  (clk),
    .enable  (fe_valid),
    .scan_en (scan_en),
    .clk_out (gclk_input)
  );

  always_ff @(posedge gclk_input) begin
    sample_q <= fe_data;
  end

  // ----------------------------------------------------------------------
  // Phase accumulator
  // ----------------------------------------------------------------------

  logic [31:0] phase_q;
  logic        phase_changed_q;
  logic        gclk_phase;

  hs_clock_gate u_lgate_phase (
    .clk_in  (clk),
    .enable  (sample_valid_q | restart),
    .scan_en (scan_en),
    .clk_out (gclk_phase)
  );

  always_ff @(posedge gclk_phase or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (restart) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + nco_step;
    end
  end

  // ----------------------------------------------------------------------
  // Sine and cosine lookup
  // ----------------------------------------------------------------------

  // The lookup is registered in the cycle after every change of P, well
  // ahead of the next sample, so sine and cosine are ready together with
  // the input register. Both hold for two cycles after nco_valid.
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [10:0] rising;
  logic [10:0] falling;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic [11:0] sine;
  logic [11:0] cosine;
  logic        gclk_lookup;

  assign quadrant = phase_q[31:30];
  assign offset   = phase_q[29:22];

  // T[i] and T[256 - i]
  assign rising  = SINE_TABLE[{1'b0, offset}];
  assign falling = SINE_TABLE[9'd256 - {1'b0, offset}];

  assign sine_magnitude   = quadrant[0] ? falling : rising;
  assign cosine_magnitude = quadrant[0] ? rising : falling;

  assign sine   = quadrant[1] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine = (quadrant[1] ^ quadrant[0]) ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

  hs_clock_gate u_lgate_lookup (
    .clk_in  (clk),
    .enable  (phase_changed_q),
    .scan_en (scan_en),
    .clk_out (gclk_lookup)
  );

  // Reset values are the lookup of P = 0
  always_ff @(posedge gclk_lookup or negedge rst_n) begin
    if (!rst_n) begin
      nco_cos <= 12'h7ff;
      nco_sin <= 12'h000;
    end else begin
      nco_cos <= cosine;
      nco_sin <= sine;
    end
  end

  // ----------------------------------------------------------------------
  // Outputs, acknowledge and busy
  // ----------------------------------------------------------------------

  assign nco_valid = sample_valid_q;
  assign nco_i     = sample_q[23:12];
  assign nco_q     = sample_q[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q  <= 1'b0;
      phase_changed_q <= 1'b0;
      restart_ack     <= 1'b0;
      busy            <= 1'b0;
    end else begin
      sample_valid_q  <= accept;
      phase_changed_q <= sample_valid_q | restart;
      restart_ack     <= restart;
      busy            <= accept | sample_valid_q | restart;
    end
  end

endmodule
