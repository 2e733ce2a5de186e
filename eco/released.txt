# SHA-256 of the released final DEF files: floorplan, level, hash
# release 1.0 is the row floorplan and release 1.1 the quad floorplan
row bpc_engine 836ad3a7eafef55a9257d7dff1a510430c6e941e317444a378720452bde8007e
row bpc_slice 1b8ec6453bd9a303eb214561409f7d2a67aee1852ca973376e825eb1a8f2295a
quad bpc_engine b999677e40adac1670e37fd084db0d6d46d90abeb2bacd171095b0f1f814312c
quad bpc_slice 7155a57a71f56b5266d32ec3448637e93fc21b131b98b3ceab1dd07400f7f65e
