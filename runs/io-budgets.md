# io-budgets  Interface budgets read against the Trellis timing database

## Run

The lane moves from grade 8 to grade 7 with the same pins and rates, so
every figure marked (d) in the interface budgets was read again from the
installed Trellis database, `ECP5/timing/speed_8/cells.json` and
`speed_7/cells.json` under `/usr/local/share/trellis/database`. No build
was run. The two files had these digests:

```
accc489a73b5a979092933fc85053b256c191c5e5fdea573eeed3255edcf50a2  speed_8/cells.json
84e7c9c3aa77748755eed86c49074e6753316671709a4b1a69dbd6c0e5b4bc16  speed_7/cells.json
```

A Python loop opened each file with `json.load` and printed the entries of
Table 2.2 of `doc/interface.rst` for both grades (least, typical and
greatest, in ps):

```
8 PIO:IOTYPE=LVCMOS33 PAD->PADDI [921, 945, 970]
8 PIO:IOTYPE=LVCMOS33 PADDO->PAD [1819, 2006, 2193]
8 PIO:IOTYPE=LVCMOS33 PADDT->PAD [2113, 2327, 2542]
8 PIO:IOTYPE=LVDS PAD->PADDI [437, 437, 437]
8 PIO:IOTYPE=LVDS PADDO->PAD [957, 958, 959]
8 IOLOGIC:MODE=OREG CLK->IOLDO [1018, 1018, 1018]
8 IOLOGIC:MODE=IDDRX2F DI to ECLK setup [284, 284, 284] hold [98, 98, 98]
8 IOLOGIC:MODE=IDDRX2F width posedge ECLK [1250, 1250, 1250]
8 IOLOGIC:MODE=ODDRX2F ECLK->IOLDO [973, 975, 977]
8 IOLOGIC:MODE=ODDRX2F width posedge ECLK [1250, 1250, 1250]
8 SLOGICB CLK->Q0 [329, 362, 395]
8 SLOGICB DI0 to CLK setup [0, 0, 0] hold [213, 222, 232]
8 SLOGICB M0 to CLK setup [0, 0, 0] hold [196, 213, 231]
7 PIO:IOTYPE=LVCMOS33 PAD->PADDI [956, 1005, 1055]
7 PIO:IOTYPE=LVCMOS33 PADDO->PAD [1903, 2168, 2433]
7 PIO:IOTYPE=LVCMOS33 PADDT->PAD [2158, 2470, 2783]
7 PIO:IOTYPE=LVDS PAD->PADDI [465, 466, 467]
7 PIO:IOTYPE=LVDS PADDO->PAD [1011, 1012, 1013]
7 IOLOGIC:MODE=OREG CLK->IOLDO [1109, 1109, 1109]
7 IOLOGIC:MODE=IDDRX2F DI to ECLK setup [365, 365, 365] hold [55, 55, 55]
7 IOLOGIC:MODE=IDDRX2F width posedge ECLK [1524, 1524, 1524]
7 IOLOGIC:MODE=ODDRX2F ECLK->IOLDO [1131, 1136, 1141]
7 IOLOGIC:MODE=ODDRX2F width posedge ECLK [1425, 1425, 1425]
7 SLOGICB CLK->Q0 [379, 419, 460]
7 SLOGICB DI0 to CLK setup [0, 0, 0] hold [240, 254, 268]
7 SLOGICB M0 to CLK setup [0, 0, 0] hold [215, 241, 268]
```

The falling-edge widths equal the rising-edge ones. A second loop took the
ratio of grade 7 to grade 8 greatest figures over every IOPath of the
IOLOGIC and PIO entries (largest 1.177, TSREG CLK to IOLTO) and over the
312 pip classes of `interconnect.json` with a delay (median 1.163).

## Findings

Every (d) figure of Tables 3.3, 3.4 and 6.2 and of the paragraphs of
section 3.4 equals its entry on both grades, so no figure there was
changed. The slice flop's setup is 0 in the database on both grades for
DI0 and M0, as Tables 3.4 and 6.2 give it.

The ADC capture and output link budgets were written for one grade and
held no database figure. The database holds no pin-referred GDDRX2 figure,
but it does hold the IDDRX2F's own setup and hold against ECLK, so the
window at the pins (320 + 320 ps, the technical note's figure for 400 MHz)
was split into that cell part (d) and a rest (a). The ECP5 data sheet was
not at hand, and no grade 7 pin figure was found, so the grade 7 figures
outside the database are 1.22 times the grade 8 ones, the ratio of the
IDDRX2F's least ECLK pulse widths. Both budgets moved to sections 2.3 and
2.4 of the interface document with a column for each grade. Table 1
gives the margins, the grade 8 ones unchanged by the move.

| Budget                               |   Grade 8 | Grade 7 before | Grade 7 after |
|--------------------------------------|----------:|---------------:|--------------:|
| ADC capture window                   |    965 ps |           none |        760 ps |
| ADC setting headroom above           |  39 steps |           none |      21 steps |
| Output link, each side               |    590 ps |           none |        532 ps |
| Quad-SPI read setup (Table 3.3)      | 10.119 ns |       9.703 ns |      9.703 ns |
| Quad-SPI input setup (Table 3.4)     |  4.951 ns |       4.901 ns |      4.901 ns |
| ADC setup SPI read, divider 1        | 19.442 ns |      19.052 ns |     19.052 ns |
| io release after cs_n, against 10 ns |  0.488 ns |       0.162 ns |      0.162 ns |

Every budget closes on both grades with its own figures. The assumed
routing next to the pins is the same on both grades. With it and the
assumed clear-to-output delay 22 % longer on grade 7, the io release after
cs_n would take 11.158 ns against 10 ns, and every other budget with
assumed routing keeps at least 4.461 ns (Table 2.6 of the interface
document).

## Not checked

No routed delay of a pin net was read, on either grade, so the routing
assumption behind the cs_n release on grade 7 is open. The installed cell
figures were not compared with nextpnr's own chip database. Only the pip
figures were, in run hold-check. The grade 7 pin figures of the ECP5 data
sheet, the DELAYF step and drift and the edge clock insertion delay remain
assumed. No script checks the (d) figures of the documents against the
database.
