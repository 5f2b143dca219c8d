.. ==========================================================================
.. pins.rst  Pin and bank plan
.. ==========================================================================

9 Pins and Banks
================

9.1 Bank Plan
-------------

The lane uses 74 of the 259 user pins of the LFE5U-85F in CABGA554. ADC
pairs enter on the left and output pairs leave on the right, both at
2.5 V. The host port, the ADC setup port, the oscillator and the board
signals sit on the 3.3 V top banks. Table 9.1 gives the plan by bank.

====  =====  ======  =====================================================
Bank  Side   VCCIO   Use
====  =====  ======  =====================================================
0     top    3.3 V   ADC setup SPI, ADC reset, rst_n, irq, status
1     top    3.3 V   oscillator, quad-SPI host port
2     right  2.5 V   unused, kept at 2.5 V for a later second output side
3     right  2.5 V   output data, clock and frame pairs
6     left   2.5 V   ADC data, DCO and FCO pairs
7     left   2.5 V   unused, kept at 2.5 V
====  =====  ======  =====================================================

All 18 ADC pairs fit in bank 6 (24 pair sites) and all 10 output pairs in
bank 3 (12 PIO A sites), so each side needs a single edge clock and no
bridge between banks. Banks 2 and 7 stay at 2.5 V so that either side can
grow into its neighbour without a board change.

9.2 Rules
---------

The pin plan follows these rules, and ``flow/check_pins.py`` checks them
against the Trellis package database on every CI run:

- Every top-level port has exactly one LOCATE and one IO_TYPE, and no
  constraint names a port that does not exist.
- Every pin exists in CABGA554 and is used once, counting the complement
  pin of each pair.
- A differential port sits on PIO A or C of its site, and its complement
  (B or D) is bonded.
- An LVDS output sits on PIO A of bank 2, 3, 6 or 7. The tile database
  offers OUTPUT_LVDS on PIO A only, and the checker reads that from it.
- All ports in one bank need one VCCIO, and it is the one in Table 9.1.
- ADC ports are in banks 6 or 7, output link ports in banks 2 or 3, and all
  others in banks 0 or 1.
- adc_dco is on a PCLKT pin, and every clock input has a FREQUENCY.

9.3 Pin List
------------

The full pin list with complement pins and directions is Table 2.1 of the
interface document. Table 9.2 gives the site rows used on each side.

===========  ================  ==================================================
Port group   Site rows         Pins (true pin of each pair)
===========  ================  ==================================================
adc_dco      row 47 A          H3, PCLKT6_1
adc_fco      row 47 C          H2
adc_data     rows 50 to 83,    K2, K3, L2, K1, N1, N3, P4, P6, R4, R6, V4, U6,
             A then C          W4, W5, T3, R3
link_clk     row 47 A          H24
link_frame   row 50 A          K25
link_data    rows 53 to 86, A  L25, N26, P23, R23, V23, W23, T24, P25
===========  ================  ==================================================
