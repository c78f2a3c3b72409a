# Release files of tdec

Release 1.1, commit 9bce962, run 36 (doc/release.rst, Section 1). Every file
here is generated: `make release-files` wrote them from run 36's build B.

- `tdec.sha256`: the sha256 of `final.odb`, `final.gds`, `final.def`,
  `final.v`, `final.spef` and every view under `build/flow/tdec/`, which
  `make release-check` compares with a build.
- `abstracts/`: the abstracts that chip integration reads, `tdec.lef` and
  the Liberty views of the three corners, written by `flow/views.tcl` (each
  names the `final.odb` it was written from in its first line). The
  `[[rebuilt]]` entries of `signoff/tdec.toml` compare a rebuild with them.
