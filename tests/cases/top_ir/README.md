# Inputs for the top IR drop check

`make_cases.py` writes every DEF, LEF and report here: a small top with one
lane and the parser, M7 supply stripes as the top's pins, M6 straps over the
lane and vias onto both partitions' pins. `make check-top-ir-cases` runs
`checks/top_ir.py` on each case through `run_cases.py`, and first checks that
the files here are what the generator writes.

| Case | Change from the good top | Expected result |
|---|---|---|
| good | none | exit 0, `top IR drop: PASS` |
| cuts halved | every M5-M6 and M6-M7 via with half its cuts | the lane's VSS sum over 1.5 % |
| lane straps thinned | the two middle VDD straps over the lane removed | the lane's VDD sum over 1.5 % |
| lane straps removed | every VDD strap over the lane removed | no pin shape of the lane reaches a source |
| straps short of a pin | the straps end 4 um inside the lane's right edge | the last VDD and VSS pins reach no source |
| no VSS source | no VSS pin in the DEF | `VSS has no pin shape on M7` |
| SPECIALNETS cut off | the section's END line removed | `no SPECIALNETS section` |
| lane report missing | the lane's report names a file that does not exist | `missing partition sign-off report` |
| parser power missing | the parser's report has no `power_mw` figure | `no figure checks.power.figures.power_mw.value` |
| solver stopped early | `--max-iterations 3` | `the solver did not converge in 3 iterations` |

Every case but the first must exit non-zero. The partitions draw 3 mW each,
with an own drop of 0.3 % (lane) and 0.5 % (parser), so the good top passes
at 1.38 % and 1.36 % on VSS.
