# ==========================================================================
# pwb_eco1_changed.toml  -  mutants of release 1.1 on the changed modules
# ==========================================================================

# The configuration of release 1.1 with every module that the RTL patch
# leaves unchanged simulated as written (pwb_park_ram has no instance of its
# own in the elaborated design and needs no entry), so that all 50 mutants are drawn
# from the modules that the patch changes: pwb, pwb_apb, pwb_counters,
# pwb_merge_table and pwb_walker. Run with --only mutants (make
# eco1-mutants); the sign-off of 1.1 is signoff/pwb_eco1.toml.
include = "signoff/pwb_eco1.toml"
name    = "pwb_eco1"

[[mutants.keep]]
module = "pwb_clock_gate"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_intake"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_park"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_pwc_entry_ram"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_pwc_tag_ram"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_release"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_reset_sync"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_sorter"
reason = "unchanged by the patch of release 1.1"

[[mutants.keep]]
module = "pwb_sync"
reason = "unchanged by the patch of release 1.1"
