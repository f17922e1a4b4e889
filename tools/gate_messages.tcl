# ====================================================================
# gate_messages.tcl  Layout tool messages that the CI gate reads
# ====================================================================

# Sourced by scripts/ci_gate.tcl, which keeps the rules and reads the
# messages of laypnr only through these patterns. Each pattern is a
# Tcl regular expression on one line of a session's log.

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# A warning or error while read_sdc runs
set ::gate_message(sdc_line)    {^\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error: }

# Of those, the ones that say an object or list matched nothing. Every
# error counts among them too.
set ::gate_message(sdc_empty)   {not found\.|there is no |does nothing|^\[ERROR|^Error: }

# check_setup -unconstrained_endpoints -verbose: a count, then one
# endpoint a line
set ::gate_message(unconstrained_count) {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$}
set ::gate_message(unconstrained_name)  {^  (\S+)$}

# --------------------------------------------------------------------
# Wiring
# --------------------------------------------------------------------

# design_is_routed -verbose: a net without a wire, a net whose wire
# misses a pin, and the end of either list when the tool stops
# repeating a message.
set ::gate_message(not_routed)       {ODB-0232\] Net (.+) is not routed\.$}
set ::gate_message(open)             {ODB-9630\] Net (.+) is open: }
set ::gate_message(not_routed_limit) {ODB-0232\] message limit \(\d+\) reached}
set ::gate_message(open_limit)       {ODB-9630\] message limit \(\d+\) reached}
set ::gate_message(any)              {^\[(WARNING|ERROR) |^Error: }

# Common lines of every log
set ::gate_message(banner)      {^generated-by: }
