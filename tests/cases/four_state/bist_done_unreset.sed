# Deliberately wrong: the bist_done register's D input is taken from its own
# QN, which cuts its reset out, so it keeps its unknown start value
# expect: bist_done is x in cycle 0 after reset
/bist_done\$_SDFF[A-Z0-9_]* /{
:instance
/;/!{
N
b instance
}
s/\.D([^)]*)\(.*\.QN(\([^)]*\))\)/.D(\2)\1/
s/\(\.QN(\([^)]*\)).*\)\.D([^)]*)/\1.D(\2)/
}
