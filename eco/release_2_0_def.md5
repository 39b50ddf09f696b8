# MD5 of the release 2.0 final DEF that run 26 built, which the ECO is drawn for
df111c5ff7da4126714f476f4d5014dd
