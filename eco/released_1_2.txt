# SHA-256 of the final DEF files of release 1.2: floorplan, level, hash
# The engine is that of release 1.0 (row) and 1.1 (quad), and the slice is ECO 1's changed slice of each.
row bpc_engine 836ad3a7eafef55a9257d7dff1a510430c6e941e317444a378720452bde8007e
row bpc_slice cbe021d6dd157830b00f9b9f93a920e5bdc704474dd8694bbb8dd014ac1b2c5c
quad bpc_engine b999677e40adac1670e37fd084db0d6d46d90abeb2bacd171095b0f1f814312c
quad bpc_slice 023ab01db77b2a8a7eb40265913d38cd39b8b3ea37664dda2e867abca40fa356
