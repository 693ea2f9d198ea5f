# REPAIR PRICES
# The router's repair stops where a step costs more area than it gains in
# period at its default price (RSZ-9933 on T14: 41 ps missed with 225% of the
# cells' area still free). The top has room, so time is priced higher.
set_opt_config -area_per_period 20
