# Floorplan check cases

Each case is a small edit of a good lane placement, and the floorplan check must fail on it.
`make check-cases-dmr_lane` builds both cases from the placed lane and runs the check on them.

| Case | How it is made | Expected failure |
|---|---|---|
| dmr_lane_macro_flipped.sed | The sed script turns the left-edge page RAM (bank 0) from MY to R0 in the placed DEF, so its pins face the die edge. | `faces its pins away from the logic` |
| dmr_lane_top_layer_m6.mk | The lane's config with MAX_ROUTING_LAYER raised to M6, one layer above the lane's locked top layer. | `MAX_ROUTING_LAYER is M6` |
