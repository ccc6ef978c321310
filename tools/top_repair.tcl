# laypnr: the top's spine repair. Repair goes by the worst end and, when the
# spine targets start far off, takes them to be out of reach and stops; with
# close_reachable it still closes every end that can meet.
set_opt_config -close_reachable 1
