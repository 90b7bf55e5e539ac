include = "signoff/ldm_channel.toml"
name = "ldm_channel_partial"

[power]
mode = "partial"
workload = "+case=partial"
