# Bad inputs for the project's own checks

Each case must make its check fail. They are written by hand or made by a
small edit of a good build, as the table says.

| Case | How it is made | Check | Expected failure |
|---|---|---|---|
| dmr_lane_macro_flipped.sed | The sed script turns the left-edge page RAM (bank 0) from MY to R0 in the placed DEF, so its pins face the die edge. | floorplan (`make check-cases-dmr_lane`) | `faces its pins away from the logic` |
| dmr_lane_top_layer_m6.mk | The lane's config with MAX_ROUTING_LAYER raised to M6, one layer above the lane's locked top layer. | floorplan | `MAX_ROUTING_LAYER is M6` |
| (injected by flow/common/place_check_cases.tcl) | A constraint that matches nothing, one output delay removed, two macros overlapping, a macro's VDD disconnected, each on a copy of the placed lane. | placement checks of the flow | the flow stops |
| dmr_lane_placed_or_gate.sed | The sed script turns the first AND2x2 of the placed lane netlist into an OR2x2 of the same flavour. The copy is written to `dmr_lane/place/dmr_lane.v` under a build folder of its own (a real folder, not a link) and compared with `make -o netlist-dmr_lane BUILD=FOLDER equiv-place-dmr_lane`, so that the placement does not write its own netlist over it. | placed-netlist equivalence | not equivalent, with a difference at output `rec_credit` |
| dmr_reset_sync_no_reset.sv | A copy of the reset synchronizer with the reset taken out of its release pipeline, used with `checks/four_state.sh rtl --swap rtl/dmr_reset_sync.sv=tests/cases/dmr_reset_sync_no_reset.sv`. | four-state | `in_ready is ...x` |
| dmr_parser_scan_crossed.v | Written by hand: four chains of three scan flops, where chain 2's second flop takes its scan input from chain 1. | scan shift | `chain 2: 36 of 64 bits wrong` |
| vt_share_slvt_heavy.v | Written by hand: a three-cell lane with two SLVT cells, one parser and a top with four lanes, given as the file for all three levels. | SLVT share | `SLVT share 66.7% is over 35%` |
| cell_ir/over_limit, cell_ir/bad_line, cell_ir/blocks_only | Written by hand: three-pin IR solutions in the sign-off's voltage file format (`cell_ir/good` passes): one cell at 20 mV below the supply, one line with a field missing, and a VDD file with only a block's pin. Run by `make check-cell-ir-cases`. | top cells' IR drop | `FAIL VDD: 2.857%`, `fields, expected 6`, `no cell pins outside` |

The placed-netlist equivalence was also seen to fail on a copy of the placed
lane netlist with the output `csr_record_write` renamed (ports differ). That
copy is made by hand and not kept.

The pin comparison (`make top-pins`) was seen to fail on small DEFs and
hash records written by hand: one record with a GDS hash changed, a missing
sign-off record and a clock pin moved by 1 um. Those inputs are not kept.
