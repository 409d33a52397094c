# Hunter-SYNC release notes

## 1.0: not released

The candidate for release 1.0 of `hunter_sync` is the final database of
the release build r22 (runs/r22_release.rst): one clean clone of commit
e226b8c, an empty build folder, `make signoff NUM_CORES=12` and no other
setting. The flow ran from 00:21 to 02:38 UTC on 2026-12-25, and its
sign-off run with `--record` ended at 04:23.

### Sign-off of r22

The sign-off run of `make signoff` (signoff 1.6d) printed SIGNOFF FAIL
on two checks, and every other check passed or had nothing to judge.

| Check | Result | Cause |
|---|---|---|
| rebuilt | 0 of 3 views equal | views/ held an earlier build's LEF and Liberty when the clone was made; r22's views are committed in 47e2ad1 |
| faults | 4 of 8 faults caught | `make signoff` passed FLOW_BUILD to the sign-off command, so the copies' own checks read the original build; 9b87c2f clears it |

Every own check passed beside it (README). runs/signoff.csv holds the
run's figures (commit 9b87c2f).

### Release run

`make signoff_release` was started on r22's database at commit 9b87c2f
and stopped after two minutes, since the whole run takes about 105
minutes (drc 57 and faults 47 in r22's run). In its place, `signoff run
--only rebuilt,faults` at the same commit (04:40 to 05:25) passes
rebuilt (3 of 3) and faults (8 of 8), the four faults that r22's run
missed included. The release output is therefore not
recorded, and release 1.0 stays unreleased until `make signoff_release`
prints its verdict on this build.

### Open

signoff/pending is empty. Items that no check fails but that remain
known weaknesses are listed in the README (surviving mutants, unit
placement order, bench run time).

### Views

The LEF and the two Liberty models are committed under views/ (commit
47e2ad1). The others are built by `make views` into build/views and are
not committed. SHA-256 of the files that r22's `make views` wrote:

| File | Contents | SHA-256 |
|---|---|---|
| hunter_sync.lef | Abstract: pins, obstructions on met1 to met4, met5 straps as supply pins | da65f8d25456c3dfb781acad9c5067a50226b811737d062e754592a37d09dd47 |
| hunter_sync_ss_100C_1v60.lib | Timing model, func mode, ss 1.60 V 100 C | cd2bbeadf9721cd3e85d55cb615dd990cea5e380f068c4ec40aea8c8f99fee16 |
| hunter_sync_ff_n40C_1v95.lib | Timing model, func mode, ff 1.95 V -40 C | c66286fc97a7bc7475f81d02f4047b7258a028b8f85a861b13f73ea45c21d511 |
| hunter_sync.v | Gate-level netlist | 673a790189f5614c71952b26cf41fe84ac84457be34e021f3dfa4e1ccef0ce9a |
| hunter_sync_pg.v | Gate-level netlist with supply pins | 5bfb4be80a87d1d0691fe8e2e9bd61a3739d9caf281847e7c27cc5b46114136e |
| hunter_sync_func.sdc | Functional constraints | 371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1 |
| hunter_sync_shift.sdc | Scan-shift constraints | 60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422 |
| hunter_sync.spef | Parasitics of the flow's extraction | 5f613056e863babbcea00a72213e371c97b2e965c3eecfa50e6ed3a6d41fc41c |
| hunter_sync.gds | Layout | 674ed4fe55a94e1b4f5236f252e5e912e810671aca4dfef0751424e3f0a412d3 |

The SPEF carries the time of its extraction (`*DATE`) and the GDS the
time of each structure, so their hashes differ from build to build.

### Rebuilding

From a clean clone, with `build` free or a link to an empty folder:

    make signoff NUM_CORES=12     # flow to GDS, views, sign-off with --record and own checks
    make views_update             # copies the LEF and the Liberty models into views/, to commit
    make signoff_release NUM_CORES=15

The flow repeats exactly at a fixed thread count: r22's placement at 12
threads equals that of the previous build at the same count (141,070
cells and 3.574 mm2 after detailed placement).
