# Registers one to one with the RTL

# Map unpacked arrays word by word before synth's memory pass can widen them
yosys proc
memory -nowiden
opt_clean

# Keep every flop apart, so no twin is merged into another's name
setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$sdffe} {t:$sdffce} {t:$dlatch}
