681c94c9693af67e07605ce02ae6549e52cbb22fb512ef9900ee63abbff45d16  11_final.def
d63f54a47ac54bf1a3756b18670b2331044325a91fe04323202b5cd8fd3eefd5  11_final.v
