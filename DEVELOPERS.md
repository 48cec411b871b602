# Working on Gorse-PXB

## Build folder

`build/` is not part of the repository. Make it a link to a folder outside the checkout, for example
`ln -s /var/cache/gorse/build build`, so that a fresh clone and CI start empty while a working copy
keeps its results.

## Flow stages

Each stage of `flow/` reads the database of the stage before it and writes its own (`synth.odb` with
`synth.v`, the synthesized netlist without ABC's buffers, then `floorplan.odb`, `scan.odb`, `pdn.odb`, `place.odb`, `cts.odb`, `groute.odb`, `route.odb` with
`route.spef`, `eco.odb` with `eco.spef`, `size.odb` with `size.spef`, `size2.odb` with `size2.spef`, `skew.odb` with `skew.spef`, `ports.odb` with `ports.spef`, `final.odb`,
then `final.gds`). A stage runs again only when the content of its inputs changes:
`build/flow/STAGE.inputs` holds their checksums, so a new checkout or a touched file with the same
content rebuilds nothing. To try a change from a later stage, copy the build
folder's `flow/` and run `make layout` in a copy of the sources; only the stages whose inputs differ
run again.

Runs repeat exactly only at a fixed thread count, and not always then: r27 repeated r26's stage inputs
at 14 threads, and its placement flipped two flip-flops, after which global route took another course
(runs/r27_release.rst, section 1). `FLOW_THREADS` (default 8) sets it for the flow,
`THREADS` for the sign-off command. Run two flows side by side at four or six threads each rather than
one at fifteen.

Judge a change at placement or global route (`build/flow/reports/`), and route only with no overflow
and timing nearly met. Remaining violations are repaired by the ECO stage on the routed database (with delay cells at
the pad inputs of outputs whose hold `repair_timing` leaves, `flow/port_hold.tcl`), and
the sizing stage then resizes cells twice, each time on a fresh extraction scaled per corner as
sign-off scales it, so that its last view of setup and bank-pin slew is sign-off's. The skew stage
(`flow/skew.tcl`) then trims the ends of the `core_clk` and `lnk_rx_clk` register arrivals on the routed
database: it takes out a series clock buffer above the latest registers, or gives the earliest a smaller
buffer, one subtree at a time, keeps an edit only while the worst setup slack stays at the sizing
stage's 0.35 ns fill margin, and routes only the nets that it changes. The port stage (`flow/ports.tcl`)
then gives each output still short of hold a delay cell at its pad's input, and each register clock pin
outside the port groups that is over 0.18 ns of slew at slow a buffer of its own. The final stage
routes again each net whose extraction of the last sizing stage leaves a pin apart from its driver
(`flow/split_nets.py`), since sign-off's extraction splits such a net the same way.

## Sign-off

`make signoff` runs the whole command with `--record`, the netlist simulations of the own checks beside
it (`make own-sims`, log in `build/own_sims.log`), and the layout checks after it, since they read its
extraction and IR results. Commit `runs/signoff.csv` with the run's record. While working, run groups of checks with their own output
folder, since every run empties its folder first:

    signoff run signoff/gorse_pxb.toml -j 8 --out /var/cache/gorse/partial --only slack,clocks,electrical

A whole run took 65 minutes at `-j 14` in run r26, most of it in DRC (the kit's extra rule decks left
out, as `signoff/gorse_pxb.toml` sets). Every miss stands in `signoff/pending` with its
figure and run; a row under which nothing fails must go.

## Release run

A release is one `make signoff FLOW_THREADS=14 THREADS=14` in a clean clone with an empty build folder,
with the hand-off beside it. Once the command prints its `parasitics` line, the views and the timed
simulations can start from the same files, named by the build folder's real path so that make takes
them as they stand and rebuilds nothing:

    make handoff HANDOFF_FLOW=/var/cache/gorse/build/flow HANDOFF_THREADS=1
    make handoff-sims HANDOFF_FLOW=/var/cache/gorse/build/flow

In r27 the whole run took 5 hours 50 minutes; with the skew stage (about 25 minutes) and the own
simulations beside the command, so that only the 8 minutes of layout checks follow it (r30), about as
long again. Start it early, since the record follows it.

## Records

Every run that decides something gets a row in `runs/runs.rst` and a short record in `runs/`, with
the tool's own lines, the cause, the fix and the figures before and after. The layout picture of a
run is written at 800 x 400 with `FLOW_PNG_SIZE="800 400"` and `flow/image.py`.
