# Hunter-SYNC release notes

## 1.0

Release 1.0 of `hunter_sync` is the final database of the release build
r23 (runs/r23_release.rst): one clean clone of commit 63763db, an empty
build folder, `make signoff NUM_CORES=12` and no other setting. The flow
ran from 05:49 to 08:22 UTC on 2026-12-25. The sign-off run with
`--record` and the own checks ran from 08:23 to 10:40. The release run,
`make signoff_release NUM_CORES=15` on the same build folder with
nothing else running, ran from 11:34 to 13:51 and printed SIGNOFF PASS.

### Sign-off of r23

The sign-off run of `make signoff` (signoff 1.6d, `--record`) printed

    SIGNOFF PASS hunter_sync: 30 passed; not applicable: lock, frozen, levels, record

Lock is not applicable in a clone outside the project folder, where
`signoff lock` passes on its own; the configuration freezes nothing; no
macro is a hardened block; and a recording run writes its figures to
runs/signoff.csv instead of comparing them. Every own check passed
beside it (README).

### Release run

The release run on r23's own build, `make signoff_release
NUM_CORES=15` run alone (11:34:48 to 13:51:53 UTC), printed

    SIGNOFF PASS hunter_sync: 31 passed; not applicable: lock, frozen, levels

with rebuilt 3 of 3 on the committed views, faults 8 of 8, routing 6 of 6
and record 22 of 22 against runs/signoff.csv. Its figures line gives
setup +0.194 ns, hold +0.050 ns and 45.465 mW, as the recording run did.

A first release run on the same build, `make signoff_release
NUM_CORES=8` started beside the recording run (08:24 to 10:33), printed

    SIGNOFF FAIL hunter_sync (not signed off): 30 passed; failed: routing; not applicable: lock, frozen, levels

Its routing check stopped in error when the kernel killed the router
that re-checks one tile (`Out of memory: Killed process 18576
(openroad.bin)`, 11.35 GB resident), while that run, the recording run
and the own checks together used the machine's 47 GB. Every other check
of that run passed. The run alone above repeats it without the memory
shortage; `make signoff_release` is to be run with nothing else on the
machine.

### Open

signoff/pending is empty, so no row is open, 'tool:' or other. Items
that no check fails but that remain known weaknesses are listed in the
README (surviving mutants, unit placement order, bench run time) and in
doc/integration.rst, section 9.

### Views

The LEF and the two Liberty models are committed under views/ (commit
47e2ad1, from r22, whose views r23 repeated byte for byte). The others are built by `make views` into build/views and are
not committed. SHA-256 of the files that r23's `make views` wrote:

| File | Contents | SHA-256 |
|---|---|---|
| hunter_sync.lef | Abstract: pins, obstructions on met1 to met4, met5 straps as supply pins | da65f8d25456c3dfb781acad9c5067a50226b811737d062e754592a37d09dd47 |
| hunter_sync_ss_100C_1v60.lib | Timing model, func mode, ss 1.60 V 100 C | cd2bbeadf9721cd3e85d55cb615dd990cea5e380f068c4ec40aea8c8f99fee16 |
| hunter_sync_ff_n40C_1v95.lib | Timing model, func mode, ff 1.95 V -40 C | c66286fc97a7bc7475f81d02f4047b7258a028b8f85a861b13f73ea45c21d511 |
| hunter_sync.v | Gate-level netlist | 673a790189f5614c71952b26cf41fe84ac84457be34e021f3dfa4e1ccef0ce9a |
| hunter_sync_pg.v | Gate-level netlist with supply pins | 5bfb4be80a87d1d0691fe8e2e9bd61a3739d9caf281847e7c27cc5b46114136e |
| hunter_sync_func.sdc | Functional constraints | 371157b17255312bd80d820a57ea6f53e9a373326276fd6e0252d196ad6986c1 |
| hunter_sync_shift.sdc | Scan-shift constraints | 60b5597b5355b5915622ff7453c0e6ca8263f42de6561345334e8535e299c422 |
| hunter_sync.spef | Parasitics of the flow's extraction | cb9e8d5005ece9aeb1983974a6f538102421800987ee94ad336783020589c764 |
| hunter_sync.gds | Layout | 77e4ae5f4f93d730b9d7579660191aa7670f36202b4bc1eb47353029df9ca23d |

The SPEF carries the time of its extraction (`*DATE`) and the GDS the
time of each structure, so their hashes differ from build to build.

### Rebuilding

From a clean clone, with `build` free or a link to an empty folder:

    make signoff NUM_CORES=12     # flow to GDS, views, sign-off with --record and own checks
    make views_update             # copies the LEF and the Liberty models into views/, to commit
    make signoff_release NUM_CORES=15    # release run, with nothing else on the machine

The flow repeats exactly at a fixed thread count: r23's synthesized
netlist, placed, tree and final databases and its views other than the
GDS and SPEF have the same SHA-256 as those of r22 (commit e226b8c, same
flow scripts) at 12 threads.
