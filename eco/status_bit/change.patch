diff --git a/doc/interface.rst b/doc/interface.rst
index 0407e53..97ee128 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -461,7 +461,7 @@ Tile segment (12 bits)
      - sticky: a push into a full round queue, cleared by core reset
    * - ``[11]``
      - ``active``
-     - the tile's ``spine_active``
+     - the tile's ``spine_active``, or ``queue_overflow``
 
 Tile segments are read-only. An update leaves them alone.
 
diff --git a/rtl/ufd_tile_ring.sv b/rtl/ufd_tile_ring.sv
index d9296ac..09a7b6e 100644
--- a/rtl/ufd_tile_ring.sv
+++ b/rtl/ufd_tile_ring.sv
@@ -37,7 +37,7 @@ module ufd_tile_ring
       snapshot <= '0;
       request <= 1'b0;
     end else begin
-      snapshot <= {status_active, status_overflow, status_volume};
+      snapshot <= {status_active | status_overflow, status_overflow, status_volume};
       request <= ~request;
     end
   end
diff --git a/tb/ufd_tb.sv b/tb/ufd_tb.sv
index 114f602..57c5846 100644
--- a/tb/ufd_tb.sv
+++ b/tb/ufd_tb.sv
@@ -668,7 +668,7 @@ module ufd_tb;
       if (model_status[64] && image[tile_base(t) +: 10] != model_tiles[10 * t +: 10])
         fail($sformatf("tile %0d volume %0d, expected %0d", t, image[tile_base(t) +: 10], model_tiles[10 * t +: 10]));
       if (image[tile_base(t) + 10] != model_status[4]) fail($sformatf("tile %0d queue_overflow is %b", t, image[tile_base(t) + 10]));
-      if (image[tile_base(t) + 11]) fail($sformatf("tile %0d is active at rest", t));
+      if (image[tile_base(t) + 11] != model_status[4]) fail($sformatf("tile %0d active at rest is %b", t, image[tile_base(t) + 11]));
     end
     $write("tile volumes");
     for (int t = 0; t < 8; t++) $write(" %0d/%0d", image[tile_base(t) +: 10], model_tiles[10 * t +: 10]);
