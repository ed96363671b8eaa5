# Working on Craton-LDE

## Build folder

Checkpoints, logs and sign-off outputs go to `build/`, which is ignored by
git. On the build machine we make it a link to a cache folder that outlives
the checkout, so that a later checkout reuses every stage whose inputs it
did not change:

    mkdir -p /var/cache/craton-lde/build
    ln -sfn /var/cache/craton-lde/build build

A stage reruns when the contents of its inputs change (`scripts/stamp.sh`),
not their dates, so a new checkout of the same commit rebuilds nothing. CI
and the release run start from a clean checkout with an empty `build/`.

## Limits

`signoff/lde_vote.limits.toml` and `signoff/lde_top.limits.toml` hold the
specification's locked limits. They are copied in whole from the locked
set whenever it changes and never edited here; `signoff lock` compares
them. Implementation settings belong in `signoff/lde_vote.toml` and
`signoff/lde_top.toml`.

## Runs

* Every flow stage takes `THREADS` (default 8). Runs repeat exactly at a
  fixed thread count, so a record names the count it used.
* `signoff run --only ...` empties its output folder, so each such run gets
  its own `--out`.
* `make vote-finish vote-abstract` builds the partition and its timing
  views, `make top-finish` the top (with its antenna ECO, `make
  top-antenna`, checkpoint `5_5_ant`, between the fix stage and
  finishing), `make vote-ir top-ir` the hot-spot ECO
  (`7_ir`) and the antenna ECO (`8_ant`) on the finished partition, its
  views and the top's GDS with it, `make signoff` all of these and every
  check, and `make handoff` the views for chip integration.
* The release build is one `make -j 4 signoff THREADS=8
  VOTE_SIGNOFF_JOBS=4 RELEASE=1` in a clean clone with an
  empty `build/`, started early in a session: the partition's two
  sign-offs and the antenna checks then run beside the top's build.
  `RELEASE=1` judges with the release bars (`signoff run --release`), which
  compare with the figures in `runs/signoff.csv`, so those must come from
  layouts that the same commit builds.
* Without `RELEASE=1` the whole sign-off runs write `runs/signoff.csv`
  (`--record`); commit that file with the run's record. `make handoff`
  refuses a working tree with local changes.
* `scripts/antenna_strict.sh GDS TOPCELL OUT` runs the kit's antenna deck
  made stricter (a diode counts only on the layers that join it) and lists
  the ten highest gates; `make signoff` runs it on the released partition
  and top, and on the hot-spot ECO, where it must fail.
  `scripts/antenna_gate_pins.py` names the pin of each gate that it lists,
  from the layout, and `scripts/base_layers.py` compares a layout's base
  layers and placed instances with a stored digest.
* A run that decided something gets a record in `runs/` and a row in
  `runs/runs.rst`.
