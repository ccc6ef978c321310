# timing on the global routes, after the flow's repair
foreach corner $::env(CORNERS) {
    puts [format "after global route, %s: setup %.1f hold %.1f tns %.1f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -max -scene $corner]]
}
