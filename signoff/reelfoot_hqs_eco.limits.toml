# Reelfoot-HQS sign-off limits of the register-port ECO: the block's own

include = "signoff/reelfoot_hqs.limits.toml"
