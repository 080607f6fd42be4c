# Register names and cloned registers

# Flattening leaves each flop on several aliased wires, and opt_clean keeps the
# alphabetically first public one (u_multiplier.multiplicand_row before
# u_multiplier.s1_multiplicand). An attribute on the stage-named wires wins that
# choice, so every flop is named after its register.
setattr -set stage_register 1 {w:s[01234567]_*} {w:*.s[01234567]_*}

# A (* keep *) on a register's variable holds the wire, yet opt_merge still folds
# registers with equal inputs into one and drops the copies that cap fanout.
# We put the keep on the flip-flop cells that drive such wires as well.
setattr -set keep 1 {w:*} {a:keep} %i {%ci1:+[Q]} {t:$*dff*} %i
