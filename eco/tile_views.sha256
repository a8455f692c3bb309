# Written by scripts/view_manifest.py from build/views: SHA-256 of each view,
# with the dates of a GDS file's BGNLIB and BGNSTR records set to zero
cc281dcb8f173b9c28c1cd1c069c4dd2f48e68c3ba4830073670f318603a222f  6_final.v
df1ffb5cca5fa5238d2d4e0ea6635983b205f7d6bb3c1e0cb3177b9aafbc0221  shf_tile.gds
bea1f48b5063ce2b2c3565fe12c6c00c61d60d6e447903603a4690d974399fba  shf_tile.lef
fcd049d7f26a7936714707f09972452ad8c33ef65b982257c685b33b99fcbe8c  shf_tile_fast.lib
b49460343db618139259152846454497833367be72d49511480c6b79c93388a5  shf_tile_slow.lib
fe06270279f0ab2ed6148e41218875187621ffe718950127b66b621514b1087f  shf_tile_slow_latency.txt
986b30c41a13904475fcd2d214cdf299a22f0dc26cd3e133352f0b52f880fbbc  shf_tile_typical.lib
