# MD5 of the release 3.0 final DEF that run 33 signed off (commit 966658a)
e2b0a24bd383b9aeb7198b515c870f0e
