/*
 * Test program for flow/trim/malloc_trim.c (built and run by
 * scripts/trim_check.sh).
 *
 * Allocates 256 MB in 32 KB blocks, writes them, and frees all but the
 * last, which holds the freed space below the heap's top, so that the C
 * library keeps those pages resident until malloc_trim hands them back.
 * Prints the resident memory before and after a wait of the given seconds.
 */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

static long resident_kb(void)
{
    FILE *file = fopen("/proc/self/status", "r");
    if (file == NULL) {
        return -1;
    }
    char line[256];
    long kb = -1;
    while (fgets(line, sizeof line, file) != NULL) {
        if (sscanf(line, "VmRSS: %ld kB", &kb) == 1) {
            break;
        }
    }
    fclose(file);
    return kb;
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: trim_probe SECONDS\n");
        return 2;
    }
    const int count = 8192;
    const size_t size = 32 * 1024;
    char **blocks = malloc(count * sizeof *blocks);
    if (blocks == NULL) {
        return 2;
    }
    for (int i = 0; i < count; i++) {
        blocks[i] = malloc(size);
        if (blocks[i] == NULL) {
            return 2;
        }
        memset(blocks[i], 1, size);
    }
    for (int i = 0; i < count - 1; i++) {
        free(blocks[i]);
    }
    long before = resident_kb();
    sleep((unsigned)atoi(argv[1]));
    long after = resident_kb();
    printf("trim_probe: resident %ld kB after the frees, %ld kB after %s s\n", before, after, argv[1]);
    free(blocks[count - 1]);
    free(blocks);
    return before < 0 || after < 0 ? 2 : 0;
}
