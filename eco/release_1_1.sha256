906d5dafd01fb7adfeda9159f145f984b39535d9ef16d6e5f0e2f9a4e848befa  build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.gds
ad0b5adab3eaaac244d7958d42912bcd5803a25508251c337e8f08f16ba42ddc  build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.v
cd52f907436313ece22e44690aea6da65c36a7143a8e26d68bfb9ac2baf66c21  build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.gds
