# Hunter-SYNC release notes

## 1.0: not released

Release 1.0 of `hunter_sync` is not recorded. Its candidate is the final
database of the release run r21 (runs/r21_release.rst), built from a
fresh clone with an empty build folder: commit d0c75e2 up to placement,
8d1fc25 for the tree stage, and global routing with
`HS_GRT_MAX_SLEW_NS=0.36` on the command line, which commit 0b50002
makes the default. `signoff run signoff/hunter_sync.toml --release`
needs every check to pass, and one remains open.

### Signed off on the candidate

Every check of the sign-off command but electrical passes on the
candidate (runs/r21_release.rst), clocks included once its pending row
is gone: the worst port register is 0.377 ns from the mean, and the
clock-pin slew at tt is 132.1 ps. Every own check of the project passes
on it as well (README, "Own checks").

### Open

| Item | Figure | Reason |
|---|---|---|
| Slew at ss | 3 pins from 0.5005 to 0.5008 ns, limit 0.5 ns: `clkbuf_0_clk_gi/A`, `ANTENNA_237/DIODE`, `wire53655/A` | Repair at global routing aims at 0.36 ns; routing and extraction raise the worst edges by up to 42%, and 0.32 ns made OpenROAD's repair_design run without end |

The repair round on the routed database (`make eco`) is not part of the
release build: on r18 its detailed route stopped at 185 to 192
violations. signoff/pending holds the item.

### Views

The LEF and the two Liberty models are committed under views/. The
others are built by `make views` into build/views and are not
committed. SHA-256 of the files that r21's `make views` wrote:

| File | Contents | SHA-256 |
|---|---|---|
| hunter_sync.lef | Abstract: pins, obstructions on met1 to met4, met5 straps as supply pins | 29319f81ce75ebf6fc8e2fb4455b80462292b270365e314d0d36ae6c9ed7457e |
| hunter_sync_ss_100C_1v60.lib | Timing model, func mode, ss 1.60 V 100 C | 550061c40642754525390da5da0845d36ebf10540466a2316472051fb702c328 |
| hunter_sync_ff_n40C_1v95.lib | Timing model, func mode, ff 1.95 V -40 C | 196dd91c0b4e79b3fe018b4eba96260aee4171a12dda62e309877be5c1870602 |
| hunter_sync.v | Gate-level netlist | aff32c12ea8e73a69e7ccde98572c5d92cd2f7ecc603eea2ab57da74bdd50bef |
| hunter_sync_pg.v | Gate-level netlist with supply pins | e03fc01e5a19c2d9206f978abf62380dc6debc3256b42326cff98445c7f89a79 |
| hunter_sync_func.sdc | Functional constraints | 371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1 |
| hunter_sync_shift.sdc | Scan-shift constraints | 60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422 |
| hunter_sync.spef | Parasitics of the flow's extraction | b07cfba30ff39e41ef5d8543a4a11717e04bed9b1620f29d0fec55daf4657cd4 |
| hunter_sync.gds | Layout | 04d5b08b8856eba655ab03058ba2bd4a4684c3e3ae5c33116c69397a0e6d3ed3 |

The SPEF carries the time of its extraction (`*DATE`) and the GDS the
time of each structure, so their hashes differ from build to build (r18's SPEF
differed from r19's in the date line only).

### Rebuilding

From a clean clone, with `build` free or a link to an empty folder:

    make signoff NUM_CORES=12     # flow to GDS, views, sign-off and own checks
    make views_update             # copies the LEF and the Liberty models into views/
    signoff run signoff/hunter_sync.toml --release

The flow repeated exactly at a fixed thread count in r18 and r19 (12
threads); r21 ran global routing at 5 threads and the rest at 12.
