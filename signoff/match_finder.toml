include = ["signoff/match_finder.limits.toml", "signoff/match_finder_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/match_finder.v"
def = "build/flow/final/match_finder.def"
gds = "build/flow/final/match_finder.gds"

# Faults that the bench and the clock gate checks must catch
[[fault]]
patch = "tests/faults/scrub_write_back_lost.patch"
fails = "bench:run/test=hash_errors,seed=6"

[[fault]]
patch = "tests/faults/stream_in_fill_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/selector_stale_start.patch"
fails = "bench:run/test=window_errors,seed=7"

[[fault]]
patch = "tests/faults/rebuild_park_closed.patch"
command = "make check-gates GATE_TESTS=test=hash_errors"
says = "gate check: the rebuild read data changed after the rows landed"

[[fault]]
patch = "tests/faults/stream_in_entry_three.patch"
command = "make check-gates GATE_TESTS=test=stalls"
says = "gate check: input buffer entry"

[[fault]]
patch = "tests/faults/packer_slot_no_clear.patch"
command = "make check-gates GATE_TESTS=test=stalls"
says = "gate check: packer slot"

[[fault]]
patch = "tests/faults/packer_output_skid_beat.patch"
command = "make check-gates GATE_TESTS=test=stalls"
says = "gate check: the packer offered a beat that its output register did not load"

[[fault]]
patch = "tests/faults/packer_skid_full_beats.patch"
command = "make check-gates GATE_TESTS=test=stalls"
says = "gate check: the skid buffer took a beat with its gate closed"

[[fault]]
patch = "tests/faults/hash_capture_hold.patch"
command = "make check-gates GATE_TESTS=test=stalls"
says = "gate check: hash bank"
