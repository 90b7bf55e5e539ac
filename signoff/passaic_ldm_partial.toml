include = "signoff/passaic_ldm.toml"
name = "passaic_ldm_partial"

# POWER
# Each partition counts at the figure of its own partial run, given as -D channel_signoff=FOLDER.
[power]
mode = "partial"
workload = "+case=partial"
