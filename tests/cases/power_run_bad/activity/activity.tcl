set "::so::activity(u_a.word\$_DFF_P_.CLK)" {2.6e+09 0.5}
set "::so::activity(u_a.word\$_DFF_P_.D)" {1e+06 0.5}
foreach {objects setter} {} {
}
