# Hunter-SYNC release notes

## 1.0: not released

Release 1.0 of `hunter_sync` is not recorded. Its candidate is the final
database of the release runs r18 and r19 (runs/r18_release.rst,
runs/r19_record.rst), built from fresh clones of commit 8a0a045 with an
empty build folder. The two runs gave identical databases up to
detailed routing, and identical netlists, LEF and Liberty views.
`signoff run signoff/hunter_sync.toml --release` needs every check to
pass, and two remain open.

### Signed off on the candidate

Every check of the sign-off command but clocks and electrical passes on
the candidate: the bench, coverage, mutants and gate-level runs, the
equivalence and RTL proofs, structure and crossings, placement, macros,
grid, routing, antennas, DRC and LVS with the kit's decks, power and IR
drop, the corners, parasitics, slack (setup +0.332 ns at ss, hold +0.045
ns at ff, both modes), the SDC, constraint and exception checks, the
size and the goals. Every own check of the project passes on it as well
(README, "Own checks").

### Open

| Item | Figure | Reason |
|---|---|---|
| Port-register skew | `fe_valid_q` 0.622 ns after the mean `clk` arrival at ss, limit 0.5 ns | The register sits 1 mm from the root of the ungated register subtree, four wire-cut stages away |
| Slew at ss | 17 pins from 0.500 to 0.577 ns, limit 0.5 ns | Long data nets and antenna diodes repaired to 0.4 ns on estimated wires |
| Capacitance | SRAM `dout1[10]` of `g_col[4].u_ram_hi` at 28.79 fF, limit 27.56 fF | The flow repairs to the limit on estimated wires, and the routed net exceeds it by 4% |

The repair round on the routed database (`make eco`) repairs the 18
pins and moves the register's clock pin before routing, but its
detailed route stopped at 192 violations, so it is not part of the
release build. signoff/pending holds each item.

### Views

The LEF and the two Liberty models are committed under views/. The
others are built by `make views` into build/views and are not
committed. SHA-256 of the files that r19's `make views` wrote:

| File | Contents | SHA-256 |
|---|---|---|
| hunter_sync.lef | Abstract: pins, obstructions on met1 to met4, met5 straps as supply pins | 1ba7cac463ce54d3af42446fbe66e5befc048fbff887d059c4294fd314a18562 |
| hunter_sync_ss_100C_1v60.lib | Timing model, func mode, ss 1.60 V 100 C | 409048fab6cb27d1e1131146b753891925e17c07877db14ad8b68b9fd00c39eb |
| hunter_sync_ff_n40C_1v95.lib | Timing model, func mode, ff 1.95 V -40 C | 46dfe458ad8bd83968cfb29d20ae2e764d065458a33a94e6bee5134858fd3661 |
| hunter_sync.v | Gate-level netlist | 7c5d56d1b1cffe8d786ed698b360776529c037ce7b0bc1d9494e9092865665a1 |
| hunter_sync_pg.v | Gate-level netlist with supply pins | ad88215faffc9a092f0d77eb9848b2b01d59741630aa174c9ae460b759ba0e27 |
| hunter_sync_func.sdc | Functional constraints | 371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1 |
| hunter_sync_shift.sdc | Scan-shift constraints | 60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422 |
| hunter_sync.spef | Parasitics of the flow's extraction | fd9199550e1158624d8b9cb4842e7898dee265b90ae4b86c8e217a94a0753986 |
| hunter_sync.gds | Layout | 8c841dd0f386e58c6840cb6c769bfc768934bd568fd22ed05b1cba9c3c6ea91d |

The SPEF carries the time of its extraction (`*DATE`) and the GDS the
time of each structure, so their hashes differ from build to build. r18's
SPEF differed from r19's in the date line only.

### Rebuilding

From a clean clone, with `build` free or a link to an empty folder:

    make signoff NUM_CORES=12     # flow to GDS, views, sign-off and own checks
    make views_update             # copies the LEF and the Liberty models into views/
    signoff run signoff/hunter_sync.toml --release

The flow repeats exactly at a fixed thread count (r18 and r19 at 12).
