--- /dev/null
+++ b/flow/integrator/make_tracks.tcl
@@ -0,0 +1,21 @@
+# The block's origin lies 23.004 um north of the base's, which is not a whole number of track
+# pitches on M4 to M9. Their y offsets are moved by the remainder, so that the tracks and the
+# partitions' pins keep their chip positions. M1 to M3 repeat every 0.036 um and M2 follows the rows.
+make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.072 -y_pitch 0.080
+make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.072 -y_pitch 0.080
+make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.072 -y_pitch 0.080
+make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.052 -y_pitch 0.064
+make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.052 -y_pitch 0.064
+make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.048 -y_pitch 0.048
+make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.048 -y_pitch 0.048
+make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
+
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.045 -y_pitch 0.270
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.081 -y_pitch 0.270
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.117 -y_pitch 0.270
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.153 -y_pitch 0.270
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.189 -y_pitch 0.270
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.225 -y_pitch 0.270
+make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.270 -y_pitch 0.270
+
+make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
