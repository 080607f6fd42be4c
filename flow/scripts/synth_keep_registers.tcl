# Keep cloned registers apart

# A (* keep *) on a register's variable holds the wire, yet opt_merge still folds
# registers with equal inputs into one and drops the copies that cap fanout.
# We put the keep on the flip-flop cells that drive such wires as well.
setattr -set keep 1 {w:*} {a:keep} %i {%ci1:+[Q]} {t:$*dff*} %i
