set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(u_dispatch._100_.A)" {1e+07}
set "::so::activity(u_dispatch._100_.Y)" {1e+07 0.5}
