# No [power] sources: sign-off's ir check then feeds each supply net over all of its block pins, which
# holds every point of every supply strap at the ideal supply. Used only to compare with the feed of
# the Design plan, Power grid (signoff run CONFIG -D feed=signoff/pins.sources.toml).
